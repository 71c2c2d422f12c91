# Last violations of the functional ECO on extracted wires: a repair round on the routed layout, with every
# cell of release 1.0's layout held where it is and as it is

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
source $flow_dir/eco_procs.tcl
load_design $::env(START_DB)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# rounds and margins of the repair on extracted wires
set fix_rounds 3
set fix_hold_margin 2
set fix_setup_margin 2
set fix_setup_target 8
set fix_slew_margin 10
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
scan_time_inputs
scan_keep_enable_tree

proc vt_counts {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# cells of the clock trees and of the scan_en tree, which stay as they are
proc tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [string match scan_enable* [$net getName]]}]
    if {!$clock} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set cells [[$iterm getInst] getName] 1 }
    }
  }
  return $cells
}

# released cells, locked and untouchable for the round; fill comes out and goes back in the finish stage
remove_fillers
set released [def_components $::env(RELEASED_DEF)]
set status {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Pins over their slew or capacitance limit, as the timer reports them
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

# The extracted timing here reads some picoseconds better than the sign-off's, so setup is held to a small
# target above zero, which threshold swaps of the cells on the worst paths reach first. A round then repairs
# slew and load, hold with the delay cells and a small margin so that only real misses get delay, and setup
# with a small margin, and routes what changed. The margins stay small because more than a thousand endpoints
# behind ls_req_ready lie within a few picoseconds of both limits, and a wide margin rebuffers them all.
# Rounds go on while the extracted layout misses anything.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set trees [tree_cells]
extract before
for {set round 1} {1} {incr round} {
  # Released cells off the clock and scan_en trees may change threshold voltage on their own footprint,
  # which moves nothing and needs no new wires.
  foreach inst $held {
    if {![dict exists $trees [$inst getName]]} { $inst setDoNotTouch 0 }
  }
  set before [vt_counts]
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin $fix_setup_target
  set after [vt_counts]
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "eco: round $round: threshold swaps, SLVT cells $before before and $after after"

  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set limits [electrical_violations]
  puts [format "eco: round %d: extracted, worst setup %.1f ps, worst hold %.1f ps, %d slew or load violations" \
    $round $setup_slack $hold_slack $limits]
  if {$setup_slack >= $fix_setup_target && $hold_slack >= 0 && $limits == 0} break
  if {$round > $fix_rounds} { error "eco: violations left after $fix_rounds rounds" }
  set instances [llength [$block getInsts]]
  set shapes [net_shapes]
  global_route -start_incremental
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_slew_margin
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $fix_hold_margin
  set_dont_use $delay_cells
  repair_timing -setup -setup_margin $fix_setup_margin
  detailed_placement
  puts "eco: round $round: repair added [expr {[llength [$block getInsts]] - $instances}] cells"
  route_changed $shapes "round $round"
  extract round_$round
}
report_stage after

foreach inst $held { $inst setDoNotTouch 0 }
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
global_connect
check_placement -verbose
check_supplies
save_stage fix
