# Finish: fill cells, final checks and the database that the GDS is streamed from

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
load_design $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)

# fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# final checks
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} { error "finish: $antennas antenna violations, see $reports/antennas.txt" }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
report_tns -min >> $reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area >> $reports/slack.txt
check_constraints $reports/check_setup.txt
check_macros
check_supplies
save_stage final
