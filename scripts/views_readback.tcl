# Read-back of the hand-off views in the open timing tool or the open layout tool, as the chip reads them

set folder $::env(VIEW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set top ossa_simt
set layout [llength [info commands read_lef]]
set untimed_pins {scan_en scan_in* scan_out* fe_launch_pc*}
set problems 0

proc fail {message} {
  incr ::problems
  puts "READBACK FAIL: $message"
}

# Runs one step with the tool's messages captured and echoed. A warning or an error in a judged step fails
# it. The kit's own files raise warnings of their own (a timing group on an output pin in the cell Liberty),
# so a step that reads them only counts its warnings.
proc step {name judged script {ignored {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*\[?(Warning|WARNING|Error|ERROR)\M} $line]} { continue }
    if {[llength $ignored] && [regexp $ignored $line]} { continue }
    lappend warnings $line
  }
  if {$failed} {
    set errors [lsearch -all -inline -regexp $warnings {Error|ERROR}]
    fail "$name: $message[expr {[llength $errors] ? " ([lindex $errors end])" : {}}]"
  } elseif {$judged && [llength $warnings]} {
    fail "$name: [llength $warnings] warnings, first: [lindex $warnings 0]"
  } else {
    puts "readback: $name: done, [llength $warnings] warnings[expr {$judged ? {} : {, not judged}}]"
  }
}

proc require {name condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "readback: $name: ok"
  } else {
    fail "$name: [uplevel 1 [list subst $message]]"
  }
}

proc difference {first second} {
  set missing {}
  foreach name $first {
    if {$name ni $second} { lappend missing $name }
  }
  return [lrange $missing 0 7]
}

# physical views
if {$layout} {
  step "kit LEF" 0 {
    foreach lef $::env(KIT_LEFS) { read_lef $lef }
  }
  step "block LEF" 1 {
    read_lef $folder/$top.lef
  }
  set master [[ord::get_db] findMaster $top]
  require "LEF macro" {$master ne "NULL" && [$master getType] eq "BLOCK"} {no block macro $top}
  set lef_signals {}
  set lef_supplies {}
  set bare {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$term getName]
    } else {
      lappend lef_signals [$term getName]
    }
    set shapes 0
    foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
    if {!$shapes} { lappend bare [$term getName] }
  }
  require "LEF pin shapes" {![llength $bare]} {pins without a shape: [lrange $bare 0 7]}
  require "LEF supplies" {[lsort $lef_supplies] eq {VDD VSS}} {supply pins are [lsort $lef_supplies], not VDD VSS}
}

# kit and macro timing views, at the setup corner unless a corner is given for timing
set timing_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
step "kit Liberty" 0 {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $timing_corner]_nldm_*.lib*]] end]
    }
  }
  foreach macro $::env(MACRO_CELLS) { read_liberty $lib_dir/$macro.lib }
}

# block timing views
foreach corner {ss ff} {
  step "Liberty $corner" 1 {
    read_liberty $folder/${top}_$corner.lib
  }
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  require "Liberty $corner cell" {[llength $cell] == 1} {no cell $top in library ${top}_$corner}
  if {[llength $cell] != 1} { continue }
  set pins {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus]} { lappend pins [get_property $pin name]:[get_property $pin direction] }
  }
  set liberty_pins($corner) $pins

  # Every input must have a setup check and every output a clock-to-output arc. The models are written in
  # the func mode, which holds scan_en low, so the scan ports have no arcs, and fe_launch_pc is never read.
  set clocks {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {[get_property $pin is_clock]} { lappend clocks [get_property $pin name] }
  }
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] in {setup {Reg Clk to Q}} && [[$arcs from] name] in $clocks} {
      lappend timed [[$arcs to] name]
    }
  }
  set untimed {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set name [get_property $pin name]
    if {[$pin is_bus] || $name in $clocks || $name in $timed} { continue }
    set exempt 0
    foreach pattern $untimed_pins {
      if {[string match $pattern $name]} { set exempt 1 }
    }
    if {!$exempt} { lappend untimed $name }
  }
  require "Liberty $corner arcs" {![llength $untimed]} {[llength $untimed] pins with no arc from a clock, such as [lrange $untimed 0 7]}
}

# netlist, linked against the kit's cells and the macros. At link the layout tool reports the kit's LEF masters
# and Liberty cells that have no partner here (fill and tap cells, RVT cells), which says nothing of the
# netlist, so those two messages are passed over. An instance without a view is found below.
step "netlist" 1 {
  read_verilog $folder/$top.v
  link_design $top
} {ORD-2011|ORD-2056}
if {[catch {get_cells *} instances]} {
  fail "no netlist to read the constraints on: $instances"
  puts "READBACK FAIL: $problems problems in $folder"
  exit 1
}
set unlinked {}
foreach instance $instances {
  if {[get_property $instance liberty_cell] eq "NULL"} { lappend unlinked [get_property $instance ref_name] }
}
require "netlist cells" {[llength $instances] > 0 && ![llength $unlinked]} \
  {[llength $unlinked] instances without a timing view, of [lsort -unique $unlinked]}

# the same pins in every view
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]:[get_property $port direction]
}
foreach corner [array names liberty_pins] {
  require "pins netlist-Liberty $corner" {[lsort $ports] eq [lsort $liberty_pins($corner)]} \
    {netlist only [difference $ports $liberty_pins($corner)], Liberty only [difference $liberty_pins($corner) $ports]}
}
if {$layout} {
  set names {}
  foreach port $ports { lappend names [lindex [split $port :] 0] }
  require "pins netlist-LEF" {[lsort $names] eq [lsort $lef_signals]} \
    {netlist only [difference $names $lef_signals], LEF only [difference $lef_signals $names]}
}

# constraints of one mode; each mode takes a session of its own, as the timer keeps one set of constraints
# SDC_<mode> names another file for a mode (the shift constraints with scan_en held at its loads).
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC_$mode)] ? $::env(SDC_$mode) : "$folder/${top}_$mode.sdc"}]
puts "readback: SDC $mode: reading [file tail $sdc]"
step "SDC $mode" 1 {
  read_sdc $sdc
}
require "SDC $mode clocks" {[llength [all_clocks]] > 0} {no clock}

# The port budgets count from the clock arrival at a reference register, which this tool must see rise.
set handle [open $sdc]
set text [read $handle]
close $handle
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {$name ni $references} { lappend references $name }
}
set blind {}
foreach name $references {
  if {![llength [find_timing_paths -rise_to [get_pins $name] -unconstrained]]} { lappend blind $name }
}
require "SDC $mode reference pins" {![llength $blind]} {no rising clock at [join $blind {, }]}

# Spare flops hold their clock pin low. With SPARE_PREFIX given, their unclocked pins are allowed, and every
# other register pin must still have a clock.
if {[info exists ::env(SPARE_PREFIX)]} {
  step "SDC $mode setup" 1 {
    check_setup -loops -generated_clocks
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set text [sta::redirect_string_end]
  set unclocked [lmap name [regexp -all -inline -line {^\s+\S+$} $text] { string trim $name }]
  set others [lsearch -all -inline -not -glob $unclocked "$::env(SPARE_PREFIX)*"]
  puts "readback: SDC $mode clocks: [llength $unclocked] unclocked register pins, [llength $others] of them not spares"
  require "SDC $mode clocks" {![llength $others]} {unclocked register pins, such as [join [lrange $others 0 3] {, }]}
} else {
  step "SDC $mode setup" 1 {
    check_setup -no_clock -loops -generated_clocks
  }
}

# Every endpoint must be timed in every mode. A constant 1 on a clock gate's SE pin leaves the flops behind
# the gate unclocked in this timer, so shift constraints that hold scan_en at the port fail here.
sta::redirect_string_begin
set failed [catch { check_setup -verbose -unconstrained_endpoints } message]
set text [sta::redirect_string_end]
if {$failed} {
  fail "SDC $mode endpoints: $message"
} else {
  set count 0
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && [string match *nconstrained* $text]} {
    fail "SDC $mode endpoints: no count in [string trim $text]"
  }
  set examples [lrange [regexp -all -inline -line {^\s+\S+$} $text] 0 3]
  puts "readback: SDC $mode endpoints: $count unconstrained"
  require "SDC $mode endpoints" {$count == 0} {$count unconstrained endpoints, such as [join [lmap name $examples { string trim $name }] {, }]}
}

# worst slack with the parasitics of the corner, when one is given
if {[info exists ::env(CORNER)]} {
  step "SPEF $timing_corner" 1 {
    read_spef $folder/${top}_$timing_corner.spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "readback: SDC %s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $timing_corner $setup $hold]
  require "SDC $mode slack at $timing_corner" {$setup >= 0 && $hold >= 0} {setup [format %.1f $setup] ps, hold [format %.1f $hold] ps}
}

if {$problems} {
  puts "READBACK FAIL: $problems problems in $folder"
  exit 1
}
puts "READBACK PASS: $folder"
