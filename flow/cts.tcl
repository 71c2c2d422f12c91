# Clock tree: trees for clk and ring_clk, port budgets from the tree, timing repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
load_design $::env(START_DB)
read_constraints $::env(SDC_FILE)
set reports $::env(STAGE_DIR)

scan_keep_enable_tree

# Clock wires are estimated on the layer that the router gives them, not at the platform's average.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$clock_tree_options
report_cts -out_file $reports/cts.txt
scan_restitch

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
scan_time_inputs

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# timing on the tree
estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner $corner -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner $corner -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/hold_paths_$corner.txt
}
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
report_tns -min >> $reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_clock_skew >> $reports/slack.txt
report_clock_latency >> $reports/slack.txt
report_design_area >> $reports/slack.txt

check_constraints $reports/check_setup.txt
check_supplies
save_stage cts
