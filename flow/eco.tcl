# ECO on the routed layout: repair what extracted timing still finds, then route the nets that changed

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
load_design $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
scan_time_inputs
set reports $::env(STAGE_DIR)
scan_keep_enable_tree
set block [ord::get_db_block]

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_stage {name} {
  set file $::reports/$name.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner $::corners {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner $corner -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 > $::reports/${name}_setup_$corner.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner $corner -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 > $::reports/${name}_hold_$corner.txt
  }
}

# Each net's pins and where their cells stand, so that the nets which the repair touched can be found.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# violations on extracted wires
extract $reports/before.spef
report_stage before

# repair
set shapes [net_shapes]
set instances [$block getInsts]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets whose pins changed or whose cells moved lose their wires and are routed again.
set touched 0
dict for {name pins} [net_shapes] {
  if {[dict exists $shapes $name] && [dict get $shapes $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [llength $instances]}] cells added, $touched nets routed again"
if {$touched} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations $reports/eco_drc.rpt
  if {[file exists $violations] && [file size $violations] > 0} {
    error "eco: detailed routing left violations, see $violations"
  }
}
global_connect
check_placement -verbose

extract $reports/after.spef
report_stage after
check_supplies
save_stage eco
