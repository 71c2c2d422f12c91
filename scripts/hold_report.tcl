# Hold by path class at one corner in one mode, the hold buffers by the endpoints they feed, and the clock at the
# macros against the flops that launch into them

foreach name {LAYOUT_DB SDC_FILE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold report: $name is not set" }
}
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set earlier [expr {[info exists ::env(EARLIER_NETLISTS)] ? $::env(EARLIER_NETLISTS) : ""}]
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $spef $earlier] {
  if {![file readable $file]} { error "hold report: cannot read $file" }
}
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : [file rootname [file tail $::env(SDC_FILE)]]}]

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
if {[llength $corners] != 1} { error "hold report: load one corner (CORNERS), not $corners" }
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

# names in this design
set scan_ports {scan_in* scan_en scan_out*}
set scan_pins {SI SE}
set first_stages {*_sync.meta$* *_reset.meta$*}
set hold_buffer {hold[0-9]+}

set class_names {
  input        "input port to flop"
  output       "flop to output port"
  macro_input  "flop to macro input"
  macro_output "macro output to flop"
  scan         "scan: scan_in, scan_en, chain shift"
  synchronizer "synchronizer first stages"
  flop         "other flop to flop"
  untimed      "no hold check in this mode"
}

proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# {port NAME} or {cell|macro INSTANCE PIN} for a pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return [list port [get_full_name $pin] ""] }
  set inst [$pin instance]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "cell"}]
  list $kind [get_full_name $inst] [get_property $pin lib_pin_name]
}

# Scan and synchronizer paths are told apart first, whatever they start or end at.
proc path_class {start end} {
  lassign $start start_kind start_name
  lassign $end end_kind end_name end_pin
  if {($start_kind eq "port" && [matches $start_name $::scan_ports])
      || ($end_kind eq "port" && [matches $end_name $::scan_ports])
      || ($end_kind eq "cell" && $end_pin in $::scan_pins)} { return scan }
  if {($start_kind eq "cell" && [matches $start_name $::first_stages])
      || ($end_kind eq "cell" && [matches $end_name $::first_stages])} { return synchronizer }
  if {$end_kind eq "macro"} { return macro_input }
  if {$start_kind eq "macro"} { return macro_output }
  if {$start_kind eq "port"} { return input }
  if {$end_kind eq "port"} { return output }
  return flop
}

# early and late rising arrival of a clock at a pin, cached
array set arrivals {}
proc clock_arrival {pin clock} {
  set key "[get_full_name $pin] $clock"
  if {![info exists ::arrivals($key)]} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 3 $pin }
    set ::arrivals($key) {}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { set ::arrivals($key) [list $early $late] }
  }
  return $::arrivals($key)
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# A hold path taken apart: the launch clock at the start (the input delay for a port), the data delay, the capture
# clock, the pessimism that the common clock path gives back, the uncertainty and the hold time. The data must take
# at least "need", the skew after pessimism removal plus uncertainty and hold time. The skew splits into the
# difference of the midpoint arrivals (nominal) and what the derates still add (ocv). "held" is the delay of the
# hold buffers on the path, from one side of each buffer to the other.
proc path_parts {end} {
  set path [$end path]
  set pins [$path pins]
  set start [get_property $end startpoint]
  set position [lsearch -exact $pins $start]
  set arrival [ps [$end data_arrival_time]]
  set required [ps [$end data_required_time]]
  set capture [ps [$end target_clk_delay]]
  set crpr [ps [$end check_crpr]]
  set margin [ps [$end margin]]
  set launch ""
  set launch_mid ""
  set clock_pin ""
  if {$position >= 0 && $position + 1 < [llength $pins]} {
    set clock_pin [lindex $pins [expr {$position + 1}]]
    set times [clock_arrival $clock_pin [get_name [get_property $end startpoint_clock]]]
    if {$times ne ""} {
      lassign $times launch late
      set launch_mid [expr {($launch + $late) / 2.0}]
    }
  }
  if {$launch eq ""} {
    set clock_pin ""
    set launch [ps [[$path start_path] arrival]]
    set launch_mid $launch
  }
  set capture_mid $capture
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set times [clock_arrival [$target pin] [get_name [get_property $end endpoint_clock]]]
    if {$times ne ""} { set capture_mid [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }
  }

  set ends {}
  foreach pin [list $start [get_property $end endpoint]] {
    if {![get_property $pin is_port]} { lappend ends [get_full_name [$pin instance]] }
  }
  set data_cells {}
  foreach pin [lrange $pins 0 [expr {$position > 0 ? $position : 0}]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [$pin instance]]
    if {$name ni $data_cells && $name ni $ends} { lappend data_cells $name }
  }
  set buffers [llength [lsearch -all -regexp $data_cells "^$::hold_buffer\$"]]
  set held 0.0
  set entered ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inside [regexp "^$::hold_buffer\$" [get_full_name [$pin instance]]]
    set time [get_property $point arrival]
    if {$inside && $entered eq ""} { set entered $time }
    if {!$inside && $entered ne ""} {
      set held [expr {$held + $before - $entered}]
      set entered ""
    }
    set before $time
  }
  set skew [expr {$capture + $crpr - $launch}]
  set nominal [expr {$::clock_tree_built ? $capture_mid - $launch_mid : $skew}]
  dict create launch $launch clock_pin [expr {$clock_pin eq "" ? "" : [get_full_name $clock_pin]}] \
    data [expr {$arrival - $launch}] capture $capture crpr $crpr margin $margin \
    uncertainty [expr {$required - $capture - $crpr - $margin}] need [expr {$required - $launch}] \
    skew $skew nominal $nominal ocv [expr {$skew - $nominal}] cells [llength $data_cells] buffers $buffers held $held
}

proc stats {values} {
  if {![llength $values]} { return {0 0 0 0 0} }
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc mean {values} { lindex [stats $values] 2 }
proc plural {count noun} { expr {$count == 1 ? "1 $noun" : "[expr {$count ? $count : "no"}] ${noun}s"} }
proc bus {pin_name} { regsub {\[[0-9]+\]$} $pin_name "" }

# worst hold path of every endpoint
set near 20.0
set close 10.0
set endpoints {}
array unset by_class
array unset path_of
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set end_pin [get_property $end endpoint]
  set start [pin_kind [get_property $end startpoint]]
  set stop [pin_kind $end_pin]
  set class [path_class $start $stop]
  set slack [ps [$end slack]]
  dict set endpoints [get_full_name $end_pin] [list $class $slack $stop]
  lappend by_class($class) [list $slack $end]
  set path_of([get_full_name $end_pin]) $end
}
if {![dict size $endpoints]} { error "hold report: no hold check in mode $mode" }

set report [open $::env(REPORT) w]
puts $report "Hold of [[ord::get_db_block] getName] at $corner in mode $mode, [file tail $::env(LAYOUT_DB)] with\
  [expr {$spef ne "" ? [file tail $spef] : "estimated wires"}][expr {$::clock_tree_built ? "" : " and ideal clocks"}], times in ps"
puts $report [format "%d endpoints with a hold check, worst slack %+.1f" [dict size $endpoints] \
  [tcl::mathfunc::min {*}[lmap {name record} $endpoints { lindex $record 1 }]]]

# classes
puts $report "\nEach endpoint counts once, in the class of its worst path. For the endpoints under +$near, the means show what"
puts $report "the data must take (need: the skew after pessimism removal, made of the nominal skew between the clock pins and"
puts $report "what the derates still add, plus the uncertainty and the hold time), what it takes, and the delay (held) and"
puts $report "number of the hold buffers on the path."
puts $report [format "\n%-38s %9s %7s %6s %6s  %6s %7s %6s %6s %6s %6s %7s" class endpoints worst "<+$close" "<+$near" \
  need nominal ocv hold data held buffers]
set worst_paths {}
dict for {class title} $class_names {
  if {![info exists by_class($class)]} {
    if {$class ne "untimed"} { puts $report [format "%-38s %9d %7s %6d %6d" $title 0 - 0 0] }
    continue
  }
  set ordered [lsort -real -index 0 $by_class($class)]
  set slacks [lmap item $ordered { lindex $item 0 }]
  set under_close 0
  set under_near 0
  set parts {}
  foreach item $ordered {
    lassign $item slack end
    if {$slack >= $near} break
    if {$slack < $close} { incr under_close }
    incr under_near
    lappend parts [path_parts $end]
  }
  set means [lmap field {need nominal ocv margin data held buffers} width {6 7 6 6 6 6 7} {
    if {![llength $parts]} { format %${width}s - } else { format %${width}.1f [mean [lmap part $parts { dict get $part $field }]] }
  }]
  puts $report [format "%-38s %9d %+7.1f %6d %6d  %s" $title [llength $ordered] [lindex $slacks 0] $under_close \
    $under_near [join $means " "]]
  dict set worst_paths $class [lindex $ordered 0 1]
}

# scan paths from and to the scan ports, which only shift times
if {[info exists by_class(scan)]} {
  set port_slacks {}
  foreach item $by_class(scan) {
    lassign $item slack end
    if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
      lappend port_slacks $slack
    }
  }
  if {[llength $port_slacks]} {
    puts $report [format "of the scan endpoints, %d are reached from scan_in or are scan_out, worst %+.1f" [llength $port_slacks] \
      [tcl::mathfunc::min {*}$port_slacks]]
  }
}

# paths from the macros, which seldom are an endpoint's worst
set macros [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  sta::db_inst_to_sta $inst
}]
if {[llength $macros]} {
  set slacks [lmap end [find_timing_paths -path_delay min -from $macros -group_path_count 10000000 -endpoint_path_count 1] {
    ps [$end slack]
  }]
  if {[llength $slacks]} {
    puts $report [format "paths from the macros reach %d endpoints, worst %+.1f, %d under +$close, %d under +$near" [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [llength [lmap slack $slacks { if {$slack >= $close} continue; set slack }]] \
      [llength [lmap slack $slacks { if {$slack >= $near} continue; set slack }]]]
  }
}

# worst path of each class
puts $report "\nWorst path of each class"
dict for {class title} $class_names {
  if {![dict exists $worst_paths $class]} continue
  set end [dict get $worst_paths $class]
  set part [path_parts $end]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  puts $report [format "\n%s: slack %+.1f" $title [ps [$end slack]]]
  puts $report "  $start to $stop"
  set through [plural [dict get $part cells] cell]
  if {[dict get $part cells]} { append through " ([plural [dict get $part buffers] "hold buffer"])" }
  puts $report [format "  launch %.1f%s, data %.1f through %s" [dict get $part launch] \
    [expr {[dict get $part clock_pin] eq "" ? " (input delay)" : " at [dict get $part clock_pin]"}] \
    [dict get $part data] $through]
  puts $report [format "  capture %.1f, pessimism removed %.1f, uncertainty %.1f, hold time %.1f: the data needs %.1f" \
    [dict get $part capture] [expr {abs([dict get $part crpr])}] [dict get $part uncertainty] [dict get $part margin] \
    [dict get $part need]]
  puts $report [format "  skew %.1f: %.1f between the midpoint arrivals, %.1f from the derates" [dict get $part skew] \
    [dict get $part nominal] [dict get $part ocv]]
}

# hold buffers and the endpoints they feed
set buffers [lsort -dictionary [lmap cell [get_cells -quiet hold*] {
  if {![regexp "^$hold_buffer\$" [get_full_name $cell]]} continue
  set cell
}]]
set masters {}
foreach cell $buffers { dict incr masters [get_property $cell ref_name] }
puts $report [format "\nHold buffers: %d cells named %s (%s)" [llength $buffers] $hold_buffer \
  [join [lmap {master count} $masters { format "%s %d" $master $count }] ", "]]

# Each netlist of an earlier stage holds the buffers inserted up to that stage.
if {[llength $earlier]} {
  set placed_by {}
  foreach file $earlier {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set stage [file rootname [file tail $file]]
    foreach name [regexp -all -inline "\\m$hold_buffer\\M" $text] {
      if {![dict exists $placed_by $name]} { dict set placed_by $name $stage }
    }
  }
  set by_stage {}
  foreach cell $buffers {
    set name [get_full_name $cell]
    dict incr by_stage [expr {[dict exists $placed_by $name] ? [dict get $placed_by $name] : "this layout"}]
  }
  puts $report "inserted by stage: [join [lmap {stage count} $by_stage { format "%s %d" $stage $count }] ", "]"
}

# A buffer counts for the endpoint with the least slack that it reaches, and in that endpoint's class.
set assigned {}
set buffer_class {}
set mixed 0
foreach cell $buffers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set best ""
  set classes {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} continue
    lassign [dict get $endpoints $name] class slack
    if {$class ni $classes} { lappend classes $class }
    if {$best eq "" || $slack < [lindex $best 1]} { set best [list $name $slack $class] }
  }
  if {[llength $classes] > 1} { incr mixed }
  if {$best eq ""} {
    dict lappend buffer_class untimed $cell
  } else {
    dict lappend buffer_class [lindex $best 2] $cell
    dict incr assigned [lindex $best 0]
  }
}
set fed_by_class {}
dict for {name count} $assigned {
  lassign [dict get $endpoints $name] class slack
  dict lappend fed_by_class $class [list $name $count $slack]
}
puts $report "$mixed buffers reach endpoints of more than one class. Each buffer counts for the endpoint with the least slack"
puts $report "that it reaches. Endpoints are those with a buffer, slack is their worst hold slack now, held the delay of the"
puts $report "hold buffers on that path, and \"met\" counts the endpoints whose slack less that delay is still at least 0."
puts $report [format "\n%-38s %8s %6s %9s %13s    %13s %6s %6s" class buffers BUFx2 endpoints "per endpoint" slack held met]
puts $report [format "%-38s %8s %6s %9s %6s %6s    %6s %6s" "" "" "" "" mean max min median]
dict for {class title} $class_names {
  if {![dict exists $buffer_class $class]} continue
  set cells [dict get $buffer_class $class]
  set small [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] BUFx2_*]]
  set reached [expr {[dict exists $fed_by_class $class] ? [dict get $fed_by_class $class] : {}}]
  lassign [stats [lmap item $reached { lindex $item 1 }]] count -> mean high
  lassign [stats [lmap item $reached { lindex $item 2 }]] -> low -> -> slack_median
  set held {}
  set met 0
  foreach item $reached {
    lassign $item name -> slack
    set delay [dict get [path_parts $path_of($name)] held]
    lappend held $delay
    if {$slack - $delay >= 0} { incr met }
  }
  puts $report [format "%-38s %8d %6d %9d %6.1f %6d    %+6.1f %+6.1f %6.1f %6d" $title [llength $cells] $small $count \
    $mean $high $low $slack_median [mean $held] $met]
}

# Scan links by the clock path that their two flops share. Pessimism removal gives back the shared part, so a
# link within one leaf net needs little, and one between the branches of two clock gates keeps the derates of both.
proc driver_of {net} {
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
  return ""
}
proc gate_above {net} {
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set links {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set net [$scan_in getNet]
  set held 0
  set source ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { set source $driver; break }
    if {[regexp "^$hold_buffer\$" [$driver getName]]} { incr held }
    set net [[$driver findITerm A] getNet]
  }
  if {$source eq "" || [$source findITerm SI] eq "NULL"} continue
  set from [[$source findITerm CLK] getNet]
  set to [[$inst findITerm CLK] getNet]
  if {$from eq $to} {
    set relation "one leaf net"
  } elseif {[gate_above $from] eq [gate_above $to]} {
    set relation "one clock gate, two leaf nets"
  } else {
    set relation "two clock gates"
  }
  dict lappend links $relation $held
}
if {[dict size $links]} {
  puts $report "\nScan links (flop to the next flop's SI) by the clock path that the two flops share"
  puts $report [format "  %-32s %7s %13s %9s %18s" shared links "hold buffers" "per link" "links with none"]
  foreach relation {"one leaf net" "one clock gate, two leaf nets" "two clock gates"} {
    if {![dict exists $links $relation]} continue
    set counts [dict get $links $relation]
    puts $report [format "  %-32s %7d %13d %9.2f %18d" $relation [llength $counts] [tcl::mathop::+ {*}$counts] \
      [mean $counts] [llength [lsearch -all $counts 0]]]
  }
}

# macro inputs by macro and pin group
set groups {}
dict for {name record} $endpoints {
  lassign $record class slack stop
  if {[lindex $stop 0] ne "macro"} continue
  set key "[lindex $stop 1] [bus [lindex $stop 2]]"
  dict lappend groups $key [list $slack [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : 0}]]
}
if {[dict size $groups]} {
  puts $report "\nHold buffers on macro inputs, by macro and pin group"
  puts $report [format "  %-44s %-9s %5s %8s %9s %8s %7s %7s" macro group pins buffers "pins fed" "per pin" worst median]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key macro group
    set pins [dict get $groups $key]
    set counts [lmap pin $pins { lindex $pin 1 }]
    set fed [lsearch -all -inline -not -exact $counts 0]
    lassign [stats [lmap pin $pins { lindex $pin 0 }]] count low -> -> median
    puts $report [format "  %-44s %-9s %5d %8d %9d %8.1f %+7.1f %+7.1f" $macro $group [llength $pins] \
      [tcl::mathop::+ 0 {*}$counts] [llength $fed] [mean $fed] $low $median]
  }
}

# clock at the macros against the flops that launch into them
set macro_inputs {}
dict for {name record} $endpoints {
  lassign $record class slack stop
  if {[lindex $stop 0] ne "macro"} continue
  dict lappend macro_inputs [lindex $stop 1] $name
}
if {[dict size $macro_inputs]} {
  puts $report "\nClock at the macros against the flops that launch into their inputs (midpoints of early and late arrival;"
  puts $report "the hold view sets the macro's late arrival against the flops' early one, before pessimism removal)"
  puts $report [format "  %-48s %-6s %8s %6s %6s %8s %8s %8s %9s %9s" macro clock arrival inputs flops "mean" min max "macro-mean" "hold view"]
  foreach macro [lsort -dictionary [dict keys $macro_inputs]] {
    set by_clock {}
    foreach name [dict get $macro_inputs $macro] {
      set end $path_of($name)
      set clock_pin [get_full_name [[$end target_clk_path] pin]]
      dict lappend by_clock "$clock_pin [get_name [get_property $end endpoint_clock]]" [get_property $end endpoint]
    }
    foreach key [lsort [dict keys $by_clock]] {
      lassign $key clock_pin clock
      set inputs [dict get $by_clock $key]
      lassign [clock_arrival [get_pins $clock_pin] $clock] macro_early macro_late
      set macro_mid [expr {($macro_early + $macro_late) / 2.0}]
      set mids {}
      set earlies {}
      foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_port]} continue
        set times [clock_arrival $pin $clock]
        if {$times eq ""} continue
        lappend mids [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        lappend earlies [lindex $times 0]
      }
      lassign [stats $mids] count low mean high
      puts $report [format "  %-48s %-6s %8.1f %6d %6d %8.1f %8.1f %8.1f %+9.1f %+9.1f" $macro [lindex [split $clock_pin /] end] \
        $macro_mid [llength $inputs] $count $mean $low $high [expr {$macro_mid - $mean}] [expr {$macro_late - [mean $earlies]}]]
    }
  }
}
close $report
