# Worst setup paths of the load-store port's request queue at one corner: from ls_req_ready, into each
# queue entry, and out of the ls_req outputs

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
load_design $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "queue_paths: one corner a session, not $corners" }

set report [open $::env(REPORT) w]
puts $report "Request-queue paths at $corner, func mode, extracted wires ([file tail $::env(SPEF_FILE)]); times in ps"

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { error "queue_paths: no path for $label" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $::report [format "%-26s %8.1f  %s -> %s" $label $slack $start $end]
  with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$args }
  lappend ::details "== $label" $text
}

set details {}
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lsu_port\.g_request\[([0-9]+)\]\.held} $name -> entry]} {
    dict lappend pins $entry [sta::find_pin "$name/D"]
  }
}
worst "from ls_req_ready" -from [get_ports ls_req_ready]
foreach entry [lsort -integer [dict keys $pins]] {
  worst "into queue entry $entry" -to [dict get $pins $entry]
}
worst "to the ls_req outputs" -to [get_ports ls_req_*]
puts $report ""
puts $report [join $details "\n"]
close $report
