# Clock tree structure, trunks, wire by layer and insertion delay at one corner, from a saved layout

foreach name {LAYOUT_DB SDC_FILE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock tree report: $name is not set" }
}
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $spef] {
  if {![file readable $file]} { error "clock tree report: cannot read $file" }
}

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
if {[llength $corners] != 1} { error "clock tree report: load one corner (CORNERS), not $corners" }
set corner [lindex $corners 0]

load_design $::env(LAYOUT_DB)

# A layout from before the tree, where a clock port still reaches clock pins directly, keeps ideal clocks.
set ::clock_tree_built 1
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[regexp -nocase {clk$} [[$iterm getMTerm] getName]]} { set ::clock_tree_built 0 }
  }
}

# The port budgets in the constraints need the parasitics, and a load that the constraints set is timed right
# only once the parasitics are read again.
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
read_constraints $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]

proc short_master {inst} { regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_} }
proc clean {name} { string map {\\ ""} $name }
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  list [expr {$x / $::microns}] [expr {$y / $::microns}]
}

# midpoint of the early and late rising arrival at a pin, for the clock
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene $::corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  list [expr {($early + $late) / 2.0}] $early $late
}
proc iterm_arrival {iterm clock} { arrival [sta::db_to_sta_pin $iterm] $clock }

proc stats {values} {
  if {![llength $values]} { return {0 0 0 0 0} }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

proc histogram {values} {
  set counts {}
  foreach value [lsort -integer $values] { dict incr counts $value }
  join [lmap {value count} $counts { format "%d:%d" $value $count }] " "
}

# Every shape of a net's detailed wires by layer, in um.
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  return $lengths
}

# The tree below a clock port, walked through buffers, inverters and clock gates. Each cell gets its level (cells
# from the port, itself included), the pin that drives it, and the gate above it with the buffers since; each sink
# the buffers and gates on its way.
proc walk_tree {port} {
  global cells sinks others nets
  set cells {}
  set sinks {}
  set others 0
  set nets {}
  set queue [list [list [$port getNet] 0 0 0 $port "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level buffers gates driver owner below
    if {$net eq "NULL"} continue
    lappend nets $net
    set next [expr {$level + 1}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
        dict set cells $inst [list gate $next $driver $iterm $output $owner $below [expr {$gates + 1}]]
        lappend queue [list [$output getNet] $next $buffers [expr {$gates + 1}] $output $inst 0]
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        set output [$inst findITerm Y]
        dict set cells $inst [list buffer $next $driver $iterm $output $owner $below $gates]
        lappend queue [list [$output getNet] $next [expr {$buffers + 1}] $gates $output $owner [expr {$below + 1}]]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list macro $iterm $level $buffers $gates $driver $owner $below]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list flop $iterm $level $buffers $gates $driver $owner $below]
      } else {
        incr others
      }
    }
  }
}

# From a sink back to the port: each stage with its master, place and arrival.
proc trunk {report sink port clock} {
  global cells
  lassign $sink kind iterm level buffers gates driver
  set stages [list [list [clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
    [short_master [$iterm getInst]] [location $iterm] [lindex [iterm_arrival $iterm $clock] 0]]]
  while {$driver ne $port} {
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list [clean [$inst getName]] [short_master $inst] [location $driver] \
      [lindex [iterm_arrival $driver $clock] 0]]]
    set driver [lindex [dict get $cells $inst] 2]
  }
  set box [$port getBBox]
  set port_at [list [expr {[$box xMin] / $::microns}] [expr {[$box yMin] / $::microns}]]
  set stages [linsert $stages 0 [list [$port getName] port $port_at [lindex [arrival [get_ports [$port getName]] $clock] 0]]]

  puts $report [format "  %3s  %-58s %-11s %15s %7s %8s %7s" stage cell master "x, y" span arrival delay]
  set previous {}
  set index 0
  foreach stage $stages {
    lassign $stage name master at time
    lassign $at x y
    if {[llength $previous]} {
      lassign $previous -> -> before_at before_time
      lassign $before_at px py
      set wire [format %.1f [expr {abs($x - $px) + abs($y - $py)}]]
      set delay [format %.1f [expr {$time - $before_time}]]
    } else {
      set wire ""
      set delay ""
    }
    puts $report [format "  %3d  %-58s %-11s %15s %7s %8.1f %7s" $index $name $master \
      [format "%.1f, %.1f" $x $y] $wire $time $delay]
    set previous $stage
    incr index
  }
}

set report [open $::env(REPORT) w]
puts $report "Clock tree of [$block getName] at $corner ([expr {$spef ne "" ? "extracted wires" : "estimated wires"}]), times in ps, places in um"
puts $report "Arrivals are the midpoint of the early and late rising arrival. A level counts the cells from the clock port,
buffers and clock gates alike, and a clock pin's buffers leave the gates out. A macro counts once for each clock pin."
set failures 0

foreach clock [lmap c [all_clocks] { get_name $c }] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { puts $report "\n$clock: no port of that name"; incr failures; continue }
  walk_tree $port
  if {![llength $sinks]} { puts $report "\n$clock: no sink reached"; incr failures; continue }

  # arrivals at the port, the cells and the sinks
  set port_time [lindex [arrival [get_ports $clock] $clock] 0]
  set cell_times {}
  dict for {inst cell} $cells {
    lassign $cell kind level driver input output
    set in [iterm_arrival $input $clock]
    set out [iterm_arrival $output $clock]
    if {$in eq "" || $out eq ""} { incr failures; continue }
    dict set cell_times $inst [list [lindex $in 0] [lindex $out 0]]
  }
  set timed {}
  foreach sink $sinks {
    set times [iterm_arrival [lindex $sink 1] $clock]
    if {$times eq ""} { incr failures; continue }
    lappend timed [list $sink {*}$times]
  }

  # summary and the sinks' depth
  set gate_count [llength [lsearch -all -index 0 [dict values $cells] gate]]
  set depth [tcl::mathfunc::max 0 {*}[lmap cell [dict values $cells] { lindex $cell 1 }]]
  puts $report [format "\n%s: %d clock pins, %d buffers and inverters, %d clock gates, %d levels; other loads %d" \
    $clock [llength $sinks] [expr {[dict size $cells] - $gate_count}] $gate_count $depth $others]
  puts $report [format "  %-6s %6s  %-21s %-21s %s" pins count "buffers min/mean/max" "levels min/mean/max" "gates on the way (gates:pins)"]
  foreach kind {flop macro} {
    set of_kind [lsearch -all -inline -index 0 $sinks $kind]
    if {![llength $of_kind]} continue
    lassign [stats [lmap sink $of_kind { lindex $sink 3 }]] count low mean high
    lassign [stats [lmap sink $of_kind { lindex $sink 2 }]] -> level_low level_mean level_high
    puts $report [format "  %-6s %6d  %4d %6.1f %4d          %4d %6.1f %4d          %s" $kind $count \
      $low $mean $high $level_low $level_mean $level_high [histogram [lmap sink $of_kind { lindex $sink 4 }]]]
  }
  puts $report "  buffers to each flop (buffers:flops): [histogram [lmap sink [lsearch -all -inline -index 0 $sinks flop] { lindex $sink 3 }]]"
  if {!$::clock_tree_built} {
    puts $report "  no clock tree in this layout, so the clocks stay ideal and have no latency to report"
    continue
  }

  # cells by level
  set masters {}
  set chained 0
  array unset level_cells
  array unset level_arrivals
  array unset level_delays
  array unset level_fanouts
  dict for {inst cell} $cells {
    lassign $cell kind level driver input output
    set master [short_master $inst]
    dict incr masters $master
    dict incr level_cells($level) $master
    if {[dict exists $cell_times $inst]} {
      lassign [dict get $cell_times $inst] in out
      lappend level_arrivals($level) $out
      set before [expr {$driver eq $port ? $port_time : [lindex [dict get $cell_times [$driver getInst]] 1]}]
      lappend level_delays($level) [expr {$out - $before}]
    }
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    lappend level_fanouts($level) $loads
    if {$kind eq "buffer" && $loads == 1} {
      set load [lindex [lsearch -all -inline -not [$net getITerms] $output] 0]
      if {[dict exists $cells [$load getInst]] && [lindex [dict get $cells [$load getInst]] 0] eq "buffer"} { incr chained }
    }
  }
  set columns [lsort -dictionary [dict keys $masters]]
  puts $report "\n  cells by level: mean arrival at their outputs, mean delay from the cell before and mean fanout"
  set line [format "  %5s" level]
  foreach master $columns { append line [format " %10s" $master] }
  puts $report "$line [format "%8s %7s %7s" arrival delay fanout]"
  for {set level 1} {$level <= $depth} {incr level} {
    if {![info exists level_cells($level)]} continue
    set line [format "  %5d" $level]
    foreach master $columns {
      set count [expr {[dict exists $level_cells($level) $master] ? [dict get $level_cells($level) $master] : 0}]
      append line [format " %10s" [expr {$count ? $count : "."}]]
    }
    lassign [stats [expr {[info exists level_arrivals($level)] ? $level_arrivals($level) : {}}]] -> -> arrival
    lassign [stats [expr {[info exists level_delays($level)] ? $level_delays($level) : {}}]] -> -> delay
    lassign [stats $level_fanouts($level)] -> -> fanout
    puts $report "$line [format "%8.1f %7.1f %7.1f" $arrival $delay $fanout]"
  }
  set line [format "  %5s" all]
  foreach master $columns { append line [format " %10d" [dict get $masters $master]] }
  puts $report $line
  puts $report "  $chained buffers drive exactly one other buffer (links of delay chains)"

  # Behind each gate: the loads up to the next gate or clock pin, the buffers on the way and the delay they take.
  array unset behind
  foreach item $timed {
    lassign $item sink arrival
    lassign $sink kind iterm level buffers gates driver owner below
    lappend behind($owner) [list $below $arrival]
  }
  dict for {inst cell} $cells {
    lassign $cell kind level driver input output owner below
    if {$kind ne "gate" || ![dict exists $cell_times $inst]} continue
    lappend behind($owner) [list $below [lindex [dict get $cell_times $inst] 0]]
  }
  puts $report "\n  behind the port and each gate, up to the next gate or clock pin"
  puts $report [format "  %-14s %6s %8s  %-19s %-19s %s" from count arrival "loads min/mean/max" "buffers min/mean/max" "delay to the loads"]
  set groups [list port [list ""]]
  dict for {inst cell} [lsort -stride 2 -index {1 7} -integer $cells] {
    if {[lindex $cell 0] eq "gate"} { dict lappend groups "gate depth [lindex $cell 7]" $inst }
  }
  foreach group [dict keys $groups] {
    set loads {}
    set levels {}
    set delays {}
    set starts {}
    foreach owner [dict get $groups $group] {
      if {![info exists behind($owner)]} continue
      set start [expr {$owner eq "" ? 0.0 : [lindex [dict get $cell_times $owner] 1]}]
      lappend starts $start
      lappend loads [llength $behind($owner)]
      foreach load $behind($owner) {
        lassign $load below arrival
        lappend levels $below
        lappend delays [expr {$arrival - $start}]
      }
    }
    if {![llength $loads]} continue
    lassign [stats $loads] count low mean high
    lassign [stats $levels] -> level_low level_mean level_high
    lassign [stats $delays] -> delay_low delay_mean delay_high
    lassign [stats $starts] -> -> start_mean
    puts $report [format "  %-14s %6d %8.1f  %4d %6.1f %5d     %4d %6.1f %4d       %.1f (%.1f to %.1f)" $group $count $start_mean \
      $low $mean $high $level_low $level_mean $level_high $delay_mean $delay_low $delay_high]
  }

  # latencies of the sinks
  puts $report [format "\n  %-7s %6s %9s %8s %8s %7s %9s %9s" latency pins insertion min max skew "early min" "late max"]
  set flop_mean 0.0
  foreach kind {flop macro} {
    set of_kind [lsearch -all -inline -index {0 0} $timed $kind]
    if {![llength $of_kind]} continue
    lassign [stats [lmap item $of_kind { lindex $item 1 }]] count low mean high spread
    if {$kind eq "flop"} { set flop_mean $mean }
    puts $report [format "  %-7s %6d %9.1f %8.1f %8.1f %7.1f %9.1f %9.1f" $kind $count $mean $low $high $spread \
      [tcl::mathfunc::min {*}[lmap item $of_kind { lindex $item 2 }]] [tcl::mathfunc::max {*}[lmap item $of_kind { lindex $item 3 }]]]
    if {$kind eq "macro"} {
      puts $report [format "  macros from the flops' insertion delay: %+.1f to %+.1f" [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]]
    }
  }

  # trunks to the farthest macro and flop, and to the latest flop
  set box [$port getBBox]
  set port_x [expr {[$box xMin] / $microns}]
  set port_y [expr {[$box yMin] / $microns}]
  set picked {}
  foreach item $timed {
    lassign $item sink latency
    lassign [location [lindex $sink 1]] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set kind [lindex $sink 0]
    if {![dict exists $picked $kind] || $distance > [lindex [dict get $picked $kind] 1]} {
      dict set picked $kind [list $sink $distance]
    }
    if {$kind eq "flop" && (![dict exists $picked latest] || $latency > [lindex [dict get $picked latest] 1])} {
      dict set picked latest [list $sink $latency]
    }
  }
  foreach {kind title} {macro "farthest macro" flop "farthest flop" latest "latest flop"} {
    if {![dict exists $picked $kind]} continue
    set sink [lindex [dict get $picked $kind] 0]
    lassign [location [lindex $sink 1]] x y
    puts $report [format "\n  trunk to the %s, %.0f um from the port along x and y (span: from the stage before)" $title \
      [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    trunk $report $sink $port $clock
  }

  # clock wire by layer
  set lengths {}
  foreach net $nets { dict for {layer length} [wire_by_layer $net] { dict incr lengths $layer $length } }
  if {[dict size $lengths]} {
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    puts $report [format "\n  clock wire: %.0f um on %d nets" [expr {$total / $microns}] [llength $nets]]
    foreach layer [lsort -dictionary [dict keys $lengths]] {
      set length [dict get $lengths $layer]
      puts $report [format "    %-4s %8.0f um %5.1f%%" $layer [expr {$length / $microns}] [expr {100.0 * $length / $total}]]
    }
  } else {
    puts $report "\n  clock wire: no detailed wires in this layout"
  }
}
close $report
if {$failures} { error "clock tree report: $failures clocks, cells or pins without a tree or an arrival, see $::env(REPORT)" }
