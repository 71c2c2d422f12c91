# Placement: timing-driven global placement, scan stitching, repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
load_design $::env(START_DB)
read_constraints $::env(SDC_FILE)
set reports $::env(STAGE_DIR)

# global placement, timing-driven at the slow corner with ideal clocks
# scan_en is held untouched here, since its tree is built after stitching.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density
unset_dont_touch [get_nets scan_en]

# scan chains by location, then a buffer tree for scan_en
scan_stitch $scan_output_gate
scan_enable_tree $scan_enable_buffer $scan_enable_fanout

# ports, electrical repair and legal placement
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out the scan inputs, which are under case analysis here, and the scan outputs, which
# their gates drive, so these get their buffers one by one.
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set label [string map {[ _ ] ""} $name]
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$label \
    -net_name port_net_$label]
}
repair_design
detailed_placement

# setup repair, ideal clocks; hold waits for the clock tree
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at SS before the clock tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner ss -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -corner ss -format end > $reports/setup_ends.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_design_area >> $reports/slack.txt

check_constraints $reports/check_setup.txt
check_macros
check_supplies
save_stage placed
