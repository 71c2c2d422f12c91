# Functional ECO of release 1.1 on release 1.0's final layout: netlist patch, new cells placed beside their
# nets with every released cell locked, clock and scan for the new flops, repair, and routing of the nets
# that changed

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
source $flow_dir/eco_procs.tcl
load_design $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_DIR)

# ECO settings: new cells are spread over bins of eco_bin um so that no bin is filled past eco_density
set eco_bin 5.0
set eco_density 0.74

# Repair on global routes aims this far past the limits, which the extracted wires take back: the routed ECO
# read 10 to 17 ps worse in setup than its global routes, and a few nets went over the slew limit.
set eco_setup_margin 15
set eco_slew_margin 10

proc distance {inst x y} {
  lassign [$inst getLocation] u v
  expr {abs($u - $x) + abs($v - $y)}
}

# released cells, with their placement status, and their nets as routed
remove_fillers
set released {}
foreach inst [$block getInsts] { dict set released [$inst getName] [$inst getPlacementStatus] }
set shapes [net_shapes]

# ---------------------------------------------------------------------------------------------
# Netlist patch

set added {}
set clocks {}
set scan_enables {}

proc eco_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_net_of {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    new { set net [$::block findNet $name] }
    pin { set net [[[eco_find $name] findITerm $pin] getNet] }
    port {
      set port [$::block findBTerm $name]
      if {$port eq "NULL"} { set port [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
      if {$port eq "NULL"} { error "eco: no port $name" }
      set net [$port getNet]
    }
    default { error "eco: unknown net reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: $reference has no net" }
  return $net
}

proc eco_net {name} { odb::dbNet_create $::block $name }

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {name pin reference} {
  [[eco_find $name] findITerm $pin] connect [eco_net_of $reference]
}

proc eco_reconnect {name pin index reference} {
  set inst [eco_find $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm "$pin\[$index\]"] }
  set net [eco_net_of $reference]
  $iterm disconnect
  $iterm connect $net
}

proc eco_remove {name} { odb::dbInst_destroy [eco_find $name] }

# A register that the change removes hands its scan input to the link after it. Anything else that it still
# drives means that the patch left a load of it behind.
set removed_registers {}
proc eco_remove_register {name} {
  set inst [eco_find $name]
  set scan_in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL"} {
    if {[llength [$out getBTerms]]} { error "eco: removed register $name drives a port" }
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_gate_* [$load getName]])
          || ($pin eq "A" && [regexp {^(BUF|HB)} [[$load getMaster] getName]])} {
        $iterm disconnect
        $iterm connect $scan_in
      } else {
        error "eco: removed register $name still drives [$load getName]/$pin"
      }
    }
  }
  # the scan-enable and clock nets are held; they let go of this register alone
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_registers $name
}
proc eco_clock {name pin source} { lappend ::clocks [list [eco_find $name] $pin $source] }
proc eco_scan_enable {name pin} { lappend ::scan_enables [list [eco_find $name] $pin] }

source $::env(PATCH)

# nets left with no pin by the sweep
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $added] cells added, [expr {[dict size $released] - [llength [$block getInsts]] + [llength $added]}] removed ([llength $removed_registers] of them registers), $emptied nets emptied"

# ---------------------------------------------------------------------------------------------
# Placement of the new cells

# Each new cell starts at the mean place of the released cells on its nets, and cells beside only new cells
# follow in later rounds. Nets of more than 40 pins (selects and enables) would pull every cell to the same
# spot, so they count only where a cell has nothing else.
set placed {}
foreach inst $added { set where([$inst getName]) {} }
for {set round 0} {$round < 12} {incr round} {
  set moved 0
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      foreach other $pins {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        set name [$cell getName]
        if {[dict exists $released $name]} {
          set point [$cell getLocation]
        } elseif {[info exists where($name)] && [llength $where($name)]} {
          set point $where($name)
        } else {
          continue
        }
        if {[llength $pins] > 40} {
          lappend wide $point
          continue
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count == 0} {
      foreach point $wide {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count == 0} continue
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$where([$inst getName]) ne $point} { incr moved }
    set where([$inst getName]) $point
  }
  if {$moved == 0} break
}
# The rows around the request queue are full, so each new cell goes to the nearest bin of the grid below
# whose cells stay under eco_density of its area, and legalization then finds it a site there. The repair
# that follows puts its buffers in what is left.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set step [expr {int($eco_bin * $units)}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $step}]
set bin_rows [expr {([$core yMax] - [$core yMin]) / $step}]
proc bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - [$::core xMin]) / $::step))}]
  set row [expr {min($::bin_rows - 1, max(0, ($y - [$::core yMin]) / $::step))}]
  return [list $column $row]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} { set bin_room($column,$row) [expr {$eco_density * $step * $step}] }
}
proc take_area {box} {
  lassign [bin_of [$box xMin] [$box yMin]] c0 r0
  lassign [bin_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] c1 r1
  for {set column $c0} {$column <= $c1} {incr column} {
    for {set row $r0} {$row <= $r1} {incr row} {
      set x0 [expr {max([$box xMin], [$::core xMin] + $column * $::step)}]
      set x1 [expr {min([$box xMax], [$::core xMin] + ($column + 1) * $::step)}]
      set y0 [expr {max([$box yMin], [$::core yMin] + $row * $::step)}]
      set y1 [expr {min([$box yMax], [$::core yMin] + ($row + 1) * $::step)}]
      if {$x1 > $x0 && $y1 > $y0} { set ::bin_room($column,$row) [expr {$::bin_room($column,$row) - double($x1 - $x0) * ($y1 - $y0)}] }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { take_area [$inst getBBox] }
}
foreach blockage [$block getBlockages] { take_area [$blockage getBBox] }

foreach inst $added {
  set point $where([$inst getName])
  if {![llength $point]} { error "eco: [$inst getName] has no placed cell on any net" }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [bin_of {*}$point] column row
  set best ""
  for {set ring 0} {$ring < 24 && $best eq ""} {incr ring} {
    for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
      for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
        if {max(abs($c - $column), abs($r - $row)) != $ring || ![info exists bin_room($c,$r)]} continue
        if {$bin_room($c,$r) < $area} continue
        set centre_x [expr {[$core xMin] + $c * $step + $step / 2}]
        set centre_y [expr {[$core yMin] + $r * $step + $step / 2}]
        set distance [expr {abs($centre_x - [lindex $point 0]) + abs($centre_y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $c $r]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} { error "eco: no room near [$inst getName]" }
  lassign $best c r
  set bin_room($c,$r) [expr {$bin_room($c,$r) - $area}]
  if {$best ne [list $column $row]} {
    set point [list [expr {[$core xMin] + $c * $step + $step / 2}] [expr {[$core yMin] + $r * $step + $step / 2}]]
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Released cells are locked, so that legalization moves only the new ones.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
global_connect
detailed_placement

proc report_displacement {label cells} {
  global where
  set total 0
  set worst 0
  foreach inst $cells {
    set name [$inst getName]
    if {![info exists where($name)]} continue
    set step [distance $inst {*}$where($name)]
    incr total $step
    if {$step > $worst} { set worst $step }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: %s legalized, mean move %.2f um, largest %.2f um" $label \
    [expr {double($total) / max(1, [llength $cells]) / $units}] [expr {double($worst) / $units}]]
}
report_displacement "[llength $added] new cells" $added

# ---------------------------------------------------------------------------------------------
# Clocks of the new flops and clock gates

# The clock nets at the bottom of a released gate's tree that clock flops. Nets that feed only clock gates
# come early, by the gates' own latency, and are left out.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set new_gates {}
foreach inst $added {
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set new_gates [$inst getName] $inst }
}

# New sinks of a released gate go on its nearest leaf; a new gate's sinks get a tree of their own below.
set orphans {}
foreach item $clocks {
  lassign $item inst pin source
  lassign $source kind name
  if {$kind eq "port"} {
    error "eco: [$inst getName] is clocked straight from port $name, which the patch does not handle"
  }
  set gate [eco_find $name]
  if {[dict exists $new_gates [$gate getName]]} {
    dict lappend orphans [$gate getName] [list $inst $pin]
    continue
  }

  # A new clock gate takes its clock from the same net as the nearest released gate of the same name but
  # for its indices, so that its tree starts where the tree builder balanced that gate's.
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pattern [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {*}]
    lassign [$inst getLocation] x y
    set best ""
    foreach other [$block getInsts] {
      if {![string match ICG* [[$other getMaster] getName]] || ![dict exists $released [$other getName]]} continue
      if {![string match $pattern [$other getName]]} continue
      set step [distance $other $x $y]
      if {$best eq "" || $step < $best_step} {
        set best $other
        set best_step $step
      }
    }
    if {$best ne ""} {
      [$inst findITerm $pin] connect [[$best findITerm CLK] getNet]
      puts "eco: [$inst getName] takes its clock where [$best getName] does"
      continue
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    set driver [net_driver $leaf]
    set step [distance $driver $x $y]
    if {$best eq "" || $step < $best_step} {
      set best $leaf
      set best_step $step
    }
  }
  [$inst findITerm $pin] connect $best
}

# Below a new gate the tree builder makes a tree of its own, with the settings that built the released
# trees, so that its flops are clocked as the released entries of the same queue are.
set clock_cells {}
set gate_nets {}
dict for {name sinks} $orphans {
  set net [[[dict get $new_gates $name] findITerm GCLK] getNet]
  foreach sink $sinks {
    lassign $sink inst pin
    [$inst findITerm $pin] connect $net
  }
  lappend gate_nets [$net getName]
  puts "eco: clock gate $name drives [llength $sinks] flops"
}
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $gate_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
foreach inst $added { set is_added([$inst getName]) 1 }
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![info exists is_added([$inst getName])]} {
    lappend clock_cells $inst
    set where([$inst getName]) [$inst getLocation]
  }
}
global_connect
detailed_placement
report_displacement "[llength $clock_cells] clock buffers" $clock_cells

# ---------------------------------------------------------------------------------------------
# Clock tap of the new gates

# Hung where the released gate of the same queue is, the new gates' flops came 124 ps late in the first
# attempt, and three gates on that leaf broke the slew limit. The new gates move to a buffer of their own,
# fed from the net up the released tree (below the port's gate) that brings their flops nearest to the mean
# arrival of the released entries' flops at SS. The buffer drives only the new gates.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_clock_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
  expr {$sum / max(1, [llength $pins])}
}

proc plain_name {name} { string map {\\ ""} $name }
proc clock_pin_of {inst} { sta::find_pin "[plain_name [$inst getName]]/CLK" }

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [sta::find_pin "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] }
  }
  error "eco: clock net [$net getName] has no driver"
}

if {[dict size $new_gates]} {
  set tap_corner [lindex $corners 0]
  set_propagated_clock [all_clocks]

  # flops of the new gates, and of the released gates of the same name but for its indices
  set new_pins {}
  set gate_pins {}
  set pattern ""
  dict for {name gate} $new_gates {
    lappend gate_pins [clock_pin_of $gate]
    foreach sink [dict get $orphans $name] { lappend new_pins [clock_pin_of [lindex $sink 0]] }
    set pattern [regsub -all {\\?\[[0-9]+\\?\]} $name {*}]
  }
  set reference_pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $released [$inst getName]]} continue
    if {![string match $pattern [$inst getName]]} continue
    foreach leaf [clock_leaves [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend reference_pins [clock_pin_of [$iterm getInst]]
        }
      }
    }
  }
  if {![llength $reference_pins]} { error "eco: no released flops under gates like $pattern" }

  # the nets up the released tree from where the new gates hang now, up to the gate or port above it
  set first_net [[[lindex [dict values $new_gates] 0] findITerm CLK] getNet]
  set candidates {}
  set net $first_net
  while {1} {
    lappend candidates $net
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }

  estimate_parasitics -placement
  set target [mean_clock_arrival $reference_pins $tap_corner]
  set below [expr {[mean_clock_arrival $new_pins $tap_corner] - [mean_clock_arrival $gate_pins $tap_corner]}]
  puts [format "eco: clock tap: released flops at %.1f ps, new gates' flops %.1f ps after their gates, %d nets up the tree" \
    $target $below [llength $candidates]]

  # one buffer for the new gates, where they stand
  set sum_x 0
  set sum_y 0
  foreach gate [dict values $new_gates] {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers end]] clkbuf_eco1_net_tap]
  set tap_net [odb::dbNet_create $block eco1_net_tap]
  $tap_net setSigType CLOCK
  $tap_buffer setLocation [expr {$sum_x / [dict size $new_gates]}] [expr {$sum_y / [dict size $new_gates]}]
  $tap_buffer setPlacementStatus PLACED
  set where(clkbuf_eco1_net_tap) [$tap_buffer getLocation]
  [$tap_buffer findITerm Y] connect $tap_net
  foreach gate [dict values $new_gates] {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend clock_cells $tap_buffer

  # Each try puts the buffer on the net whose arrival, with the buffer's delay as last measured, comes
  # nearest to the released flops, until a net repeats.
  set buffer_delay 20.0
  set tried {}
  set best ""
  for {set try 0} {$try < 5} {incr try} {
    set choice ""
    foreach net $candidates {
      set arrival [clock_arrival [driver_pin $net] $tap_corner]
      set error [expr {abs($arrival + $buffer_delay + $below - $target)}]
      if {$choice eq "" || $error < $choice_error} {
        set choice $net
        set choice_error $error
        set choice_arrival $arrival
      }
    }
    if {[dict exists $tried [$choice getName]]} break
    set iterm [$tap_buffer findITerm A]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $choice
    estimate_parasitics -placement
    set mean [mean_clock_arrival $new_pins $tap_corner]
    set buffer_delay [expr {$mean - $below - $choice_arrival}]
    dict set tried [$choice getName] $mean
    puts [format "eco: clock tap on %s: new flops at %.1f ps, %+.1f ps from the released ones" [$choice getName] \
      $mean [expr {$mean - $target}]]
    if {$best eq "" || abs($mean - $target) < $best_error} {
      set best $choice
      set best_error [expr {abs($mean - $target)}]
    }
  }
  set iterm [$tap_buffer findITerm A]
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  foreach pin [concat [list [driver_pin $best] [driver_pin $tap_net]] $gate_pins] {
    with_output_to_variable text { report_slews -corner $tap_corner -digits 1 $pin }
    regsub -all {\s+} [string trim $text] { } text
    puts "eco: clock tap: slew $text"
  }
  global_connect
  detailed_placement
}

# ---------------------------------------------------------------------------------------------
# Scan

# scan_en: the new scan enables in clusters, each behind a buffer of its own on the nearest net of the
# released tree's second level that has room, so that no net of the tree drives more than its fanout
set enable_master [$db findMaster $scan_enable_buffer]
set upper {}
foreach net [$block getNets] {
  if {![string match scan_enable_1_* [$net getName]]} continue
  set driver [net_driver $net]
  lappend upper [list $net [expr {[llength [$net getITerms]] - 1}] {*}[$driver getLocation]]
}
set loads {}
foreach item $scan_enables {
  lassign $item inst pin
  lassign [$inst getLocation] x y
  lappend loads [list [$inst findITerm $pin] $x $y]
}
set index 0
foreach cluster [scan_clusters $loads $scan_enable_fanout] {
  set sum_x 0
  set sum_y 0
  foreach load $cluster {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  set best ""
  foreach candidate $upper {
    lassign $candidate net count u v
    if {$count >= $scan_enable_fanout} continue
    set step [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $step < $best_step} {
      set best $candidate
      set best_step $step
    }
  }
  if {$best eq ""} { error "eco: no net of the scan_en tree has room for another buffer" }
  set position [lsearch -exact $upper $best]
  lset upper $position 1 [expr {[lindex $best 1] + 1}]
  set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_eco1_$index"]
  set net [odb::dbNet_create $block "scan_enable_eco1_$index"]
  foreach load $cluster { [lindex $load 0] connect $net }
  set where([$buffer getName]) [list $x $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set upper_net [lindex $best 0]
  set kept [$upper_net isDoNotTouch]
  $upper_net setDoNotTouch 0
  [$buffer findITerm A] connect $upper_net
  $upper_net setDoNotTouch $kept
  $net setDoNotTouch 1
  lappend clock_cells $buffer
  incr index
}
global_connect
detailed_placement
puts "eco: [llength $scan_enables] new scan enables on $index buffers of the scan_en tree"

# Chains as stitched, through the buffers that the released layout put on some links: the pin that follows a
# net in its chain, a flop's scan input or a chain's output gate, with its cell.
proc chain_link {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI" || ($name eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        return [list $iterm $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return {}
}

proc chain_walk {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set link [chain_link $net]
    if {![llength $link]} { error "eco: chain $index breaks after [llength $flops] flops" }
    set inst [lindex $link 1]
    if {[string match scan_out_gate_* [$inst getName]]} { return $flops }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# New flops join the nearest chain in the order of the leaf that clocks them: each leaf's new flops south to
# north, after the nearest released flop of the same leaf, or of any leaf where the leaf is new. Every chain
# on clk takes only as many as keep the chains within one flop of each other, and a leaf that does not fit
# goes on into the next nearest chain with room.
set chain_of {}
set lengths {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set flops [chain_walk $chain]
  lappend lengths [llength $flops]
  foreach flop $flops { dict set chain_of $flop $chain }
}
set pieces {}
set count 0
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend pieces [scan_leaf $inst] [list $inst $x $y]
    incr count
  }
}
set total [expr {[tcl::mathop::+ {*}$lengths] + $count}]
set room {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set target [expr {$total / $scan_chains_core + ($chain < $total % $scan_chains_core)}]
  lappend room [expr {$target - [lindex $lengths $chain]}]
}
if {[tcl::mathfunc::min {*}$room] < 0} { error "eco: a released chain is longer than the balanced length" }

set ordered {}
dict for {leaf members} $pieces {
  if {[string match clknet_eco1_* $leaf]} { lappend ordered $leaf $members } else { set ordered [concat [list $leaf $members] $ordered] }
}
foreach {leaf members} $ordered {
  set members [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $members]] { lindex $member 0 }]
  while {[llength $members]} {
    lassign [[lindex $members 0] getLocation] x y
    set best ""
    foreach same {1 0} {
      dict for {flop chain} $chain_of {
        if {[lindex $room $chain] == 0} continue
        if {$same && [scan_leaf $flop] ne $leaf} continue
        set step [distance $flop $x $y]
        if {$best eq "" || $step < $best_step} {
          set best $flop
          set best_step $step
        }
      }
      if {$best ne ""} break
    }
    set chain [dict get $chain_of $best]
    set taken [lrange $members 0 [expr {[lindex $room $chain] - 1}]]
    set members [lrange $members [llength $taken] end]
    lset room $chain [expr {[lindex $room $chain] - [llength $taken]}]

    # the piece goes in front of the next flop's scan input, behind any buffers of the link
    set link [lindex [chain_link [[$best findITerm QN] getNet]] 0]
    set net [$link getNet]
    $link disconnect
    foreach flop $taken {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      dict set chain_of $flop $chain
    }
    $link connect $net
    puts "eco: [llength $taken] new flops of leaf $leaf join chain $chain after [$best getName]"
  }
}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_ring} {incr chain} {
  puts "eco: scan chain $chain holds [llength [chain_walk $chain]] flops"
}

# ---------------------------------------------------------------------------------------------
# Repair on global routes, with the released cells as they are

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
scan_time_inputs
scan_keep_enable_tree
# the new clock nets keep their trees as built
set held_nets {}
foreach inst [concat $clock_cells [dict values $new_gates]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {([dict exists $released [$inst getName]] || $inst in $clock_cells) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

set instances [llength [$block getInsts]]
global_route -start_incremental
estimate_parasitics -global_routing
report_stage patched
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# The new entries are clocked as late as the released ones, so every path from the collector's port register
# into them needs delay. Hold repair may use the kit's delay cells here, each of which stands for several
# buffers, because the rows around the request queue have little room for the chains of buffers used before.
# Setup repair must not take the slow delay cells, so hold goes first with them, then setup without them, and
# hold once more for what setup undid.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
report_stage repaired
write_def $reports/repaired.def

# Trials stop here (ECO_PLACE_ONLY=1) and are judged on the repaired placement.
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} { exit }
puts "eco: repair added [expr {[llength [$block getInsts]] - $instances}] cells"

route_changed $shapes "patch"

# released cells back to their own status
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} { $inst setPlacementStatus [dict get $released $name] }
}
global_connect
check_placement -verbose
extract after
check_supplies
save_stage eco1
