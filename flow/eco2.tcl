# Release 1.2: leakage recovery on release 1.1's final layout by swaps of threshold flavour alone.
#
# A swap replaces a cell by the same function and drive in another flavour: the same footprint, the same
# pins and the same place, so that no wire, via or fill changes. The clock tree's own cells (buffers,
# inverters and clock gates) and every cell on a port path keep their masters. The run record of release 1.2
# gives the plan; in short:
#   - candidates: every other standard cell that carries logic, registers and hold buffers included;
#   - order: the SLVT cells first, then the LVT ones; within each, the leakage at TT that a swap saves per
#     picosecond of delay that it adds (from the kit's tables at a reference point, scripts/vt_table.py),
#     and the most slack first among equals; an SLVT cell tries RVT first, then LVT;
#   - each swap is timed at once on the extracted wires, in functional mode at SS, TT and FF: it stays only
#     if every pin of the cell and every driver of its inputs keeps its setup slack at or above the target
#     and its hold slack at or above the lesser of its start and the hold floor; otherwise it is undone;
#   - a last round undoes the swaps on any path that the whole design then shows below either bar, and the
#     stage fails if any is left after it.
# The settings of an attempt come from the environment (ECO2_*), so that each attempt is a make target of its
# own with the same script.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/save.tcl
source $flow_dir/eco_procs.tcl
set reports $::env(STAGE_DIR)

# settings of the attempt (ps)
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set setup_target [setting ECO2_SETUP_TARGET 15]
set hold_floor [setting ECO2_HOLD_FLOOR 10]
set swap_registers [setting ECO2_REGISTERS 1]
set flavour_order [setting ECO2_ORDER "SL L"]
set method [setting ECO2_METHOD bottom_up]
set slew_limit [setting ECO2_SLEW_LIMIT 320]

# The RVT Liberty of each corner, the older release where the kit has two, as sign-off reads it. Setup has
# read the RVT buffers already, for the port drivers of the constraints.
foreach corner $corners {
  set tag [string toupper $corner]
  foreach group {AO OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_*.lib*]] 0]
  }
}
load_design $::env(START_DB)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
unset_dont_use {*_ASAP7_75t_R}
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
scan_time_inputs

# The wires do not change, so one extraction serves every round.
extract before

# leakage (pW, TT and SS) and reference delay (ps, SS) of each master
set table {}
set file [open $::env(VT_TABLE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name flavour leak_tt leak_ss delay_ss
  dict set table $name [list $flavour $leak_tt $leak_ss $delay_ss]
}
close $file

proc flavour_of {master} { return [lindex [dict get $::table $master] 0] }
proc twin {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" name
  return $name
}
proc is_register {name} { regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name }
proc is_physical {name} { regexp {^(FILLER|DECAP|TAPCELL)} $name }

# The clock tree: from the clock ports through buffers, inverters and clock gates to the registers.
proc clock_tree_cells {} {
  set cells {}
  set nets {}
  foreach port {clk ring_clk} { lappend nets [[$::block findBTerm $port] getNet] }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $name] || [dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Port paths: from each input to its first registers and from each output back to its last registers,
# those registers included; scan_in and scan_out count too. scan_en reaches every scan flop and every clock
# gate as a static input, so its buffer tree counts and the registers it reaches do not.
proc port_path_cells {} {
  set cells {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[is_register [$master getName]]} {
            if {$port ne "scan_en"} { dict set cells [$inst getName] 1 }
            continue
          }
          dict set cells [$inst getName] 1
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}

proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  set cell [$inst getName]
  if {[is_physical $name]} { return physical }
  if {[dict exists $::tree $cell]} { return clock_tree }
  if {[dict exists $::ports $cell]} { return port_path }
  if {[string match ICG* $name]} { return clock_gate }
  if {[is_register $name]} { return register }
  if {[string match HB* $name]} { return hold_buffer }
  return logic
}

proc census {label} {
  set counts {}
  set leak {}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::table $name]} continue
    set key "[kind_of $inst] [flavour_of $name]"
    dict incr counts $key
    lassign [dict get $::table $name] - tt ss
    dict set leak $key [expr {([dict exists $leak $key] ? [dict get $leak $key] : 0.0) + $tt}]
  }
  set out [open $::reports/census_$label.txt w]
  puts $out "# cells by kind and flavour, and their leakage at TT from the kit's tables (uW): $label"
  foreach key [lsort [dict keys $counts]] {
    puts $out [format "%-12s %-3s %7d %10.3f" {*}$key [dict get $counts $key] [expr {[dict get $leak $key] * 1e-6}]]
  }
  close $out
  puts "eco2: census $label:\n[exec cat $::reports/census_$label.txt]"
}

# worst setup slack over a cell's pins and the drivers of its inputs, and the worst hold slack
proc watched_pins {inst} {
  set cell [get_cells [$inst getName]]
  set pins [get_pins -of_objects $cell]
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend pins $driver }
  }
  return $pins
}
proc worst {pins property} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

# the pins that a cell's outputs drive, and the slowest edge among them
proc output_loads {inst} {
  set loads {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  return $loads
}
proc slowest {pins} {
  set slew 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
  }
  return $slew
}

# The database's name of a timer's cell: the database escapes brackets that the timer's names show plainly,
# and the swaps are kept under the database's names.
proc db_name {cell} { [sta::sta_to_db_inst $cell] getName }

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
}

set tree [clock_tree_cells]
set ports [port_path_cells]
puts "eco2: [dict size $tree] clock tree cells and [dict size $ports] port path cells keep their masters"
census before
set start {}
foreach inst [$block getInsts] { dict set start [$inst getName] [[$inst getMaster] getName] }
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco2: before: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# clock arrival at the registers' clock pins, SS
proc clock_arrivals {} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_register $name] || [string match ICG* $name]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
set arrivals_before [clock_arrivals]

# candidates, with the gain per picosecond of each
set candidates {}
set targets_of {}
set ratio_max 1.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $table $name] || [is_physical $name]} continue
  set kind [kind_of $inst]
  if {$kind in {clock_tree port_path clock_gate}} continue
  if {$kind eq "register" && !$swap_registers} continue
  if {[$inst isDoNotTouch]} continue
  set flavour [flavour_of $name]
  if {$flavour ni $flavour_order} continue
  set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
  lassign [dict get $table $name] - leak - delay
  lassign [dict get $table [twin $name [lindex $targets 0]]] - leak_to - delay_to
  set cost [expr {max(0.5, $delay_to - $delay)}]
  set gain [expr {($leak - $leak_to) / $cost}]
  if {$delay > 0} { set ratio_max [expr {max($ratio_max, $delay_to / $delay)}] }
  set slack [worst [get_pins -of_objects [get_cells [$inst getName]]] slack_max]
  lappend candidates [list [lsearch $flavour_order $flavour] $gain $slack $inst $targets]
  dict set targets_of [$inst getName] $targets
}
set candidates [lsort -real -decreasing -index 2 $candidates]
set candidates [lsort -real -decreasing -index 1 $candidates]
set candidates [lsort -integer -increasing -index 0 $candidates]
set period [get_property [get_clocks clk] period]
puts "eco2: [llength $candidates] candidates, delay ratio of a swap at most [format %.2f $ratio_max]"

# Bulk rounds. A path whose every cell has slack S or more loses at most (ratio - 1) x its cell delay, which is
# less than the period less S, when all its cells take the slower flavour; from a slack of
# ((ratio - 1) x period + target) / ratio it stays above the target, so the first round swaps every such cell
# at once. Each later round lowers the bar by a fifth, swaps the cells still at or above it, times the whole
# design and gives back this round's swaps on every path below the target or the hold bar; those cells wait
# for the one-by-one pass. The rounds stop at a bar of four times the target.
proc own_slack {inst} { worst [get_pins -of_objects [get_cells [$inst getName]]] slack_max }
proc bulk_rounds {} {
  set bar [expr {(($::ratio_max - 1.0) * $::period + $::setup_target) / $::ratio_max}]
  set floor [expr {4.0 * $::setup_target}]
  for {set round 1} {$bar >= $floor} {incr round} {
    set batch {}
    foreach candidate $::candidates {
      lassign $candidate - - - inst targets
      set cell [$inst getName]
      if {[dict exists $::swapped $cell] || [dict exists $::held_back $cell]} continue
      if {[own_slack $inst] < $bar} continue
      lappend batch $cell
    }
    foreach cell $batch {
      set target [twin [dict get $::start $cell] [lindex [dict get $::targets_of $cell] 0]]
      dict set ::swapped $cell $target
      swap [$::block findInst $cell] $target
    }
    set given_back 0
    if {[sta::worst_slack -max] < $::setup_target || [sta::worst_slack -min] < $::hold_bar} {
      set given_back [give_back $batch]
    }
    puts [format "eco2: bulk round %d: bar %.1f ps, %d cells swapped, %d given back, worst setup %.1f ps, worst hold %.1f ps" \
      $round $bar [llength $batch] $given_back [sta::worst_slack -max] [sta::worst_slack -min]]
    set bar [expr {0.8 * $bar}]
  }
}

# Cells that can slow a path: those on it, and the other loads of its nets, whose input capacitance the
# path's drivers carry.
proc path_cells {path} {
  set cells {}
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    if {![get_property $pin is_port]} { dict set cells [db_name [get_cells -of_objects $pin]] 1 }
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict set cells [db_name [get_cells -of_objects $load]] 1
    }
  }
  return [dict keys $cells]
}

# This round's swaps on the paths below either bar go back to their start masters, until no path is below.
proc give_back {batch} {
  set mine {}
  foreach cell $batch { dict set mine $cell 1 }
  set count 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set undone 0
    foreach {delay bar} [list max $::setup_target min $::hold_bar] {
      foreach path [find_timing_paths -path_delay $delay -slack_max $bar -group_path_count 100000 -endpoint_path_count 1] {
        foreach cell [path_cells $path] {
          if {![dict exists $mine $cell] || ![dict exists $::swapped $cell]} continue
          swap [$::block findInst $cell] [dict get $::start $cell]
          dict unset ::swapped $cell
          dict set ::held_back $cell 1
          incr undone
        }
      }
    }
    incr count $undone
    if {$undone == 0 || ([sta::worst_slack -max] >= $::setup_target && [sta::worst_slack -min] >= $::hold_bar)} break
  }
  return $count
}

# Top down: every candidate takes RVT at once. Then, while paths miss the setup target, each such path
# (the worst of each endpoint) gets speed back on one cell: of its cells that stand below their start
# flavour, the one whose next step up (RVT to LVT, LVT back to SLVT where it started so) gives the most delay
# per unit of leakage, from the kit's tables. A path none of whose own cells can step up gives back the swaps
# of the other loads of its nets. Hold misses then give back their swaps, and the one-by-one pass tries again
# every candidate that ended at its start flavour.
proc step_up {cell} {
  set master [dict get $::swapped $cell]
  set start [dict get $::start $cell]
  set order {R L SL}
  set now [lsearch $order [flavour_of $master]]
  set up [twin $master [lindex $order [expr {$now + 1}]]]
  if {[lsearch $order [flavour_of $start]] < $now + 1} { return {} }
  return $up
}
proc top_down {} {
  foreach candidate $::candidates {
    lassign $candidate - - - inst targets
    set cell [$inst getName]
    dict set ::swapped $cell [twin [dict get $::start $cell] R]
    swap $inst [dict get $::swapped $cell]
  }
  puts [format "eco2: top down: %d cells at RVT, worst setup %.1f ps" [dict size $::swapped] [sta::worst_slack -max]]
  for {set iteration 1} {$iteration <= 300} {incr iteration} {
    set paths [find_timing_paths -path_delay max -slack_max $::setup_target -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set chosen {}
    set loads {}
    foreach path $paths {
      set best {}
      set score -1
      set on_path {}
      foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        if {![get_property $pin is_port]} { dict set on_path [db_name [get_cells -of_objects $pin]] 1 }
      }
      foreach cell [dict keys $on_path] {
        if {![dict exists $::swapped $cell]} continue
        set up [step_up $cell]
        if {$up eq ""} continue
        lassign [dict get $::table [dict get $::swapped $cell]] - leak - delay
        lassign [dict get $::table $up] - leak_up - delay_up
        set value [expr {($delay - $delay_up) / max(1e-3, $leak_up - $leak)}]
        if {$value > $score} { set score $value; set best [list $cell $up] }
      }
      if {[llength $best]} {
        dict set chosen {*}$best
      } else {
        foreach cell [path_cells $path] {
          if {[dict exists $::swapped $cell] && ![dict exists $on_path $cell]} { dict set loads $cell 1 }
        }
      }
    }
    if {![dict size $chosen] && ![dict size $loads]} { error "eco2: top down: paths miss the target with nothing left to step up" }
    dict for {cell up} $chosen {
      swap [$::block findInst $cell] $up
      if {$up eq [dict get $::start $cell]} { dict unset ::swapped $cell } else { dict set ::swapped $cell $up }
    }
    foreach cell [dict keys $loads] {
      if {![dict exists $::swapped $cell]} continue
      swap [$::block findInst $cell] [dict get $::start $cell]
      dict unset ::swapped $cell
    }
    puts [format "eco2: top down %d: %d paths below the target, %d cells stepped up, %d loads given back, worst setup %.1f ps" \
      $iteration [llength $paths] [dict size $chosen] [dict size $loads] [sta::worst_slack -max]]
  }
}

# One by one: each swap is timed at once; it stays if the cell's pins and the drivers of its inputs keep
# the setup target and the hold bar.
proc one_by_one {} {
  set tried 0
  set done 0
  set t0 [clock seconds]
  foreach candidate $::candidates {
    lassign $candidate - - slack inst targets
    set cell [$inst getName]
    if {[dict exists $::swapped $cell] || [own_slack $inst] < $::setup_target} continue
    if {[incr done] % 2000 == 0} {
      puts "eco2: one by one: $done candidates, $tried swaps tried, [dict size $::swapped] kept in all, [expr {[clock seconds] - $t0}] s"
    }
    set name [dict get $::start $cell]
    set pins [watched_pins $inst]
    set loads [output_loads $inst]
    set hold_bar [expr {min([worst $pins slack_min], $::hold_floor)}]
    set slew_bar [expr {max([slowest $loads], $::slew_limit)}]
    foreach flavour $targets {
      incr tried
      swap $inst [twin $name $flavour]
      if {[worst $pins slack_max] >= $::setup_target && [worst $pins slack_min] >= $hold_bar
          && [slowest $loads] <= $slew_bar} {
        dict set ::swapped $cell [twin $name $flavour]
        break
      }
      swap $inst $name
    }
  }
  puts "eco2: one by one: $done candidates, $tried swaps tried, [dict size $::swapped] kept in all, [expr {[clock seconds] - $t0}] s"
}

# A swap also loads the drivers of its inputs' other loads, so the whole design is timed again; a path below
# either bar gives back its swaps.
proc undo_on_paths {delay bar} {
  set undone 0
  foreach path [find_timing_paths -path_delay $delay -slack_max $bar -group_path_count 10000 -endpoint_path_count 1] {
    foreach cell [path_cells $path] {
      if {![dict exists $::swapped $cell]} continue
      swap [$::block findInst $cell] [dict get $::start $cell]
      dict unset ::swapped $cell
      incr undone
    }
  }
  return $undone
}
# Slew and load limits: a slower driver gives its net a slower edge, and a swapped load may add input
# capacitance. A pin over its limit gives back the swaps of its net's driver and loads, and, where the driver
# kept its master, of the drivers of that driver's inputs, whose slower edges it passes on.
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {- pin} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}
proc drivers_of {pin {direction output}} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} { return {} }
  set cells {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    lappend cells [db_name [get_cells -of_objects $driver]]
  }
  return $cells
}
proc electrical_give_back {label} {
  for {set round 1} {$round <= 10} {incr round} {
    set pins [electrical_violations]
    if {![llength $pins]} { return }
    set undone 0
    foreach pin $pins {
      set cells [drivers_of $pin]
      set upstream {}
      foreach cell $cells {
        if {[dict exists $::swapped $cell]} continue
        foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
          lappend upstream {*}[drivers_of [get_full_name $input]]
        }
      }
      foreach cell [concat $cells $upstream [drivers_of $pin input]] {
        if {![dict exists $::swapped $cell]} continue
        swap [$::block findInst $cell] [dict get $::start $cell]
        dict unset ::swapped $cell
        incr undone
      }
    }
    puts "eco2: $label electrical check $round: [llength $pins] pins over their slew or load limit, $undone swaps given back"
    if {!$undone} {
      foreach pin [lrange $pins 0 4] {
        set cells [concat [drivers_of $pin] [drivers_of $pin input]]
        puts "eco2: $pin: slew [slowest [get_pins $pin]] ps; [lmap cell $cells { list $cell [get_property [get_cells $cell] ref_name] [dict exists $::start $cell] }]"
      }
      error "eco2: $label: pins over their limits with no swap behind them: [lrange $pins 0 4]"
    }
  }
  error "eco2: $label: pins over their slew or load limits after ten checks"
}

proc check_and_undo {label} {
  electrical_give_back $label
  for {set round 1} {$round <= 5} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco2: %s check %d: worst setup %.1f ps, worst hold %.1f ps" $label $round $setup $hold]
    if {$setup >= $::setup_target && $hold >= $::hold_bar} return
    set undone [expr {[undo_on_paths max $::setup_target] + [undo_on_paths min $::hold_bar]}]
    puts "eco2: $label check $round: $undone swaps undone"
  }
  error "eco2: $label: paths below the bars after five checks"
}

set swapped {}
set held_back {}
set hold_bar [expr {min($hold_before, $hold_floor)}]
if {$method eq "top_down"} {
  top_down
  check_and_undo "top down"
} else {
  bulk_rounds
  check_and_undo bulk
}
one_by_one
check_and_undo "one by one"

if {[llength [electrical_violations]]} { error "eco2: pins over their slew or load limits at the end" }

# what the swaps did to the clock at the registers that changed flavour
set arrivals_after [clock_arrivals]
set moved 0
set shift_max 0.0
set shift_sum 0.0
dict for {pin before} $arrivals_before {
  set cell [file dirname $pin]
  set shift [expr {[dict get $arrivals_after $pin] - $before}]
  set shift_sum [expr {$shift_sum + $shift}]
  if {abs($shift) > abs($shift_max)} { set shift_max $shift }
  if {abs($shift) >= 0.1} { incr moved }
}
set out [open $reports/clock_arrivals.txt w]
puts $out [format "registers %d, clock arrival at SS moved by at most %.2f ps (mean %.3f ps), %d by 0.1 ps or more" \
  [dict size $arrivals_before] $shift_max [expr {$shift_sum / max(1, [dict size $arrivals_before])}] $moved]
close $out
puts "eco2: [exec cat $reports/clock_arrivals.txt]"

# endpoints near zero setup slack at SS
proc near_wall {} {
  set counts {}
  foreach bar {10 25 50} {
    dict set counts $bar [llength [find_timing_paths -path_delay max -corner ss -slack_max $bar -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $counts
}
set out [open $reports/wall.txt w]
puts $out "endpoints within 10, 25 and 50 ps of zero setup slack at SS (flow timing): [near_wall]"
close $out
puts "eco2: [exec cat $reports/wall.txt]"

census after
set out [open $reports/swaps.txt w]
puts $out "# cell from to, each swap kept"
dict for {cell master} $swapped { puts $out "$cell [dict get $start $cell] $master" }
close $out
foreach corner {tt ss} {
  report_power -corner $corner -digits 6 > $reports/power_$corner.txt
}
report_stage after
save_stage eco2
