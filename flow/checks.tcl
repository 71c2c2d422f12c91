# Checks that stop a stage

# Macros lie inside the core, apart from each other and from the keep-out.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { error "check: macro $name is not placed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro $name lies outside the core"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { error "check: $name overlaps $other" }
    }
  }
  puts "check: [llength $boxes] macros and blockages lie apart inside the core"
}

# Every supply pin is on its net and every supply net passes the grid check. Before placement the cells'
# own pins are not judged.
proc check_supplies {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { error "check: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net" }
    }
  }
  foreach net {VDD VSS} {
    if {"-floorplan" in $args} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Every endpoint is constrained, every input and output has its delay, and no clock is missing.
# An input that drives nothing has no path to constrain; once its delay counts from a register's clock pin,
# the timer lists it as an unconstrained endpoint, so such inputs are noted and passed over.
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  set gaps {}
  set unread {}
  foreach line $lines {
    set name [string trim $line]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      lappend unread $name
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
    lappend gaps $line
  }
  if {[llength $unread]} { puts "check: [llength $unread] inputs drive nothing: [lsort $unread]" }
  if {[llength $gaps]} { error "check: the constraints leave gaps, see $report:\n[join $gaps \n]" }
}
