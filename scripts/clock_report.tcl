# Clock insertion delay, skew and slew per clock and per gated branch, from a saved layout

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
load_design $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A routed layout is timed on its extracted parasitics (SPEF_FILE), a placed one on estimates.
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$routed} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# The gate whose output clocks an instance, through buffers and inverters; "root" where none is found.
array set branch_of_net {}
proc clock_branch {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists ::branch_of_net($net)]} { set found $::branch_of_net($net); break }
    lappend seen $net
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { set found root; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set found [$inst getName]; break }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { set found [$inst getName]; break }
    set net [[$inst findITerm A] getNet]
  }
  if {![info exists found]} { set found root }
  foreach net $seen { set ::branch_of_net($net) $found }
  return $found
}

# midpoint of the early and late rising arrival, and the worst rising slew, at a clock pin
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -corner $corner -digits 2 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} { return "" }
  return $slew
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

# registers on port paths: those that capture from a data input or launch to an output (clocks, resets and
# scan ports aside), found through the logic between them and the pins; their spread about the insertion
# delay is the port skew
proc is_register {master} { expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} }
proc port_cone {net direction} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {($direction eq "forward") == [$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[is_register $master]} { dict set found [string map {\\ ""} [$inst getName]] 1; continue }
        if {[string match ICG* [$master getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
          if {($direction eq "forward") == [$other isOutputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}
set port_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(fe_|ls_|ring_in$|ring_shift$|ring_capture$|ring_update$|ring_out$)} $name] || [$port getNet] eq "NULL"} continue
  set direction [expr {[$port getIoType] eq "INPUT" ? "forward" : "backward"}]
  set port_registers [dict merge $port_registers [port_cone [$port getNet] $direction]]
}

set report [open $::env(REPORT) w]
puts $report "Clock tree of [$block getName] ([expr {$routed ? "extracted wires" : "estimated wires"}]), times in ps"
puts $report "Latency is the midpoint of the early and late arrival at each clock pin, the mean over registers is the\ninsertion delay, and skew is the spread of latencies. Macros are listed apart from the flops."
set failures 0
foreach clock [lmap c [all_clocks] { get_name $c }] {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    lappend sinks [list $pin [$inst getName] [get_name $pin] $kind [string map {\\ ""} [clock_branch [$inst getName] [get_name $pin]]]]
  }
  foreach corner $corners {
    set flops {}
    set macros {}
    set slews {}
    set ports {}
    array unset branch
    foreach sink $sinks {
      lassign $sink pin inst pin_name kind gate
      set latency [pin_arrival $pin $clock $corner]
      if {$latency eq ""} { incr failures; continue }
      lappend [expr {$kind eq "macro" ? "macros" : "flops"}] $latency
      if {$kind eq "flop"} { lappend branch($gate) $latency }
      if {$kind eq "flop" && [dict exists $port_registers [string map {\\ ""} $inst]]} { lappend ports $latency }
      lappend slews [pin_slew $pin $corner]
    }
    if {![llength $flops]} { puts $report "\n$clock at $corner: no register reached"; incr failures; continue }
    lassign [stats $flops] count low mean high skew
    puts $report [format "\n%s at %s: %d flops, insertion delay %.1f, latency %.1f to %.1f, skew %.1f, largest clock slew %.1f" \
      $clock $corner $count $mean $low $high $skew [tcl::mathfunc::max {*}$slews]]
    if {[llength $ports]} {
      lassign [stats $ports] count low port_mean high
      puts $report [format "  %d port registers: latency %.1f to %.1f, port skew %.1f (largest offset from the insertion delay)" \
        $count $low $high [expr {max($high - $mean, $mean - $low)}]]
    }
    if {[llength $macros]} {
      lassign [stats $macros] count low mean high
      puts $report [format "  %d macros: latency %.1f to %.1f, %+.1f to %+.1f from the flops' insertion delay" \
        $count $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    puts $report [format "  %-64s %6s %8s %8s %8s %7s" branch flops min mean max skew]
    foreach gate [lsort [array names branch]] {
      lassign [stats $branch($gate)] count low mean high skew
      puts $report [format "  %-64s %6d %8.1f %8.1f %8.1f %7.1f" $gate $count $low $mean $high $skew]
    }
  }
}
close $report
if {$failures} { error "clock report: $failures clock pins without an arrival, see $::env(REPORT)" }
