# Release 1.4: the database of the spliced DEF, with the final checks and reports of release 1.3's finish

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
source $flow_dir/eco_procs.tcl
source $::env(SPARE_SETTINGS)
foreach lef $lef_files { read_lef $lef }
read_def $::env(SPLICED_DEF)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Spares and their tie nets stay out of every later repair. A DEF keeps no such mark, so it is set again
# here, after the ties and supplies that the DEF holds.
set held 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} { $inst setDoNotTouch 1; incr held }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}*" [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare_finish: $held spare and tie cells held"

check_placement -verbose
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} { error "spare_finish: $antennas antenna violations, see $reports/antennas.txt" }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
report_tns -min >> $reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area >> $reports/slack.txt

# The constraints leave no gap but the spare flops' clock pins, which are tied low.
check_setup -verbose > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set gaps {}
foreach line [split [string trim [read $file]] \n] {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} $name]} continue
  if {[string match "${spare_prefix}*/CLK" $name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
  lappend gaps $line
}
close $file
if {[llength $gaps]} { error "spare_finish: the constraints leave gaps, see $reports/check_setup.txt" }
check_macros
check_supplies
report_stage final_timing
save_stage final

# Access points of the spares' pins and of the pins of the cells beside them (within half a micron in the
# row and in the rows above and below), with every cell in place. The database is saved already, so the
# access points stay out of it.
pin_access
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$units / 2}]
set spares {}
set by_row {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    lappend spares $inst
  } elseif {[[$inst getMaster] isCore] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
}
set neighbours {}
foreach spare $spares {
  set other [$spare getBBox]
  set height [expr {[$other yMax] - [$other yMin]}]
  foreach y [list [expr {[$other yMin] - $height}] [$other yMin] [$other yMax]] {
    if {![dict exists $by_row $y]} continue
    foreach inst [dict get $by_row $y] {
      set box [$inst getBBox]
      if {[$box xMax] + $reach < [$other xMin] || [$other xMax] + $reach < [$box xMin]} continue
      dict set neighbours [$inst getName] $inst
    }
  }
}
set report [open $reports/access_points.txt w]
puts $report "# instance master pin access_points (the router's, every cell in place; open spare outputs are not counted)"
foreach {group insts} [list spare $spares neighbour [dict values $neighbours]] {
  set pins 0
  set none 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set count [llength [$iterm getAccessPoints]]
      puts $report "[$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $count"
      incr pins
      if {$count == 0} { incr none }
    }
  }
  puts "spare_finish: $group pins on nets: $pins, with no access point: $none ([llength $insts] cells)"
  puts $report "# $group pins on nets: $pins, with no access point: $none ([llength $insts] cells)"
}
close $report
