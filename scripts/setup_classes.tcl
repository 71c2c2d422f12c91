# Worst setup slack of each path class at one corner in one mode, and the endpoints near zero

foreach name {LAYOUT_DB SDC_FILE SPEF_FILE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "setup classes: $name is not set" }
}
foreach file [list $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SPEF_FILE)] {
  if {![file readable $file]} { error "setup classes: cannot read $file" }
}

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
if {[llength $corners] != 1} { error "setup classes: load one corner (CORNERS), not $corners" }
set corner [lindex $corners 0]
load_design $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# flops by clock, and the macros' pins
set macros [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set macro_names [lmap cell $macros { get_full_name $cell }]
proc flops {clock kind} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock $kind] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $::macro_names} { lappend pins $pin }
  }
  return $pins
}
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]

# crossings: the constraints' bounded paths between the clocks and from the reset inputs
set crossing_ends [get_pins {u_ring.g_enable*.u_enable_sync.meta*/D u_ring.u_request_sync.meta*/D
  u_ring.g_error*.u_error_sync.meta*/D u_ring.u_acknowledge_sync.meta*/D u_ring.counter_copy*/D u_ring.shift_reg*/D}]
set port_inputs [get_ports -filter "direction == input" {fe_* ls_* ring_in ring_shift ring_capture ring_update}]

set report [open $::env(REPORT) w]
puts $report "Worst setup slack by path class at $corner, [file rootname [file tail $::env(SDC_FILE)]] mode, extracted wires ([file tail $::env(SPEF_FILE)]); times in ps"
puts $report ""
puts $report [format "%-34s %9s  %s" class slack "startpoint -> endpoint"]

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { error "setup classes: no path for $label" }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $::report [format "%-34s %9.1f  %s -> %s" $label [get_property $path slack] $start $end]
}

worst "register to register, clk" -from [flops clk -clock_pins] -to [flops clk -data_pins]
worst "register to register, ring_clk" -from [flops ring_clk -clock_pins] -to [flops ring_clk -data_pins]
worst "port inputs" -from $port_inputs
worst "port outputs" -to [all_outputs]
worst "  from ls_req_ready" -from [get_ports ls_req_ready]
worst "  to the ls_req outputs" -to [get_ports ls_req_*]
worst "from macros" -from $macro_clock_pins
worst "into macros" -to $macro_inputs
worst "crossings between clocks" -to $crossing_ends
worst "reset inputs" -from [get_ports {rst_n ring_rst_n}]

puts $report ""
foreach bar {10 25 50} {
  set count [llength [find_timing_paths -path_delay max -slack_max $bar -group_path_count 100000 -endpoint_path_count 1]]
  puts $report "endpoints within $bar ps of zero: $count"
}
close $report
