# Routing: global route, repair on its estimates, antennas and detailed route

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

# global route
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

# The router writes its congestion report only where it finds overflow, so an empty one stands for none.
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
if {![file exists $reports/congestion.rpt]} { close [open $reports/congestion.rpt w] }
write_guides $reports/route.guide
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_before.txt
report_tns >> $reports/global_route_before.txt
report_worst_slack -min >> $reports/global_route_before.txt

# repair on the global routes; moved and new cells get routes of their own
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Detailed routing starts only from routes without overflow and near-met timing.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
report_worst_slack -max > $reports/global_route_slack.txt
report_tns >> $reports/global_route_slack.txt
report_worst_slack -min >> $reports/global_route_slack.txt
report_tns -min >> $reports/global_route_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/global_route_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner ss -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $reports/global_route_paths.txt
if {$setup_slack < $route_setup_floor} { error "route: setup slack $setup_slack ps at global route is below $route_setup_floor ps" }

# Floorplan and setting trials stop here (ROUTE_GLOBAL_ONLY=1) and are judged on these reports.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  write_db $reports/global_route.odb
  write_def $reports/global_route.def
  exit
}

# antennas
# The kit's LEF has no antenna rules; the check stays so that a later kit or LEF is held to them.
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} { error "route: $antennas antenna violations after global route, see $reports/antennas.txt" }

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations $reports/route_drc.rpt
if {[file exists $violations] && [file size $violations] > 0} {
  error "route: detailed routing left violations, see $violations"
}
global_connect

check_supplies
save_stage routed
