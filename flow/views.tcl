# Hand-off views of the final layout, one corner a session: SPEF and Liberty, and LEF, netlist and SDC

source [file join [file dirname [info script]] setup.tcl]
# A layout with other flavours than setup reads (release 1.2's RVT logic) names them in VIEW_EXTRA_VTS.
set extra_vts [expr {[info exists ::env(VIEW_EXTRA_VTS)] ? $::env(VIEW_EXTRA_VTS) : {}}]
proc read_extra_vts {corner tag} {
  foreach vt $::extra_vts {
    foreach group {AO OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
}
read_extra_vts [lindex $corners 0] [string toupper [lindex $corners 0]]
load_design $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set folder $::env(VIEW_DIR)
set views $::env(VIEWS)
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "views: one corner a session, not $corners" }

# Parasitics are extracted in each session, since port budgets count from the clock arrival on the wires.
set scratch $folder/scratch_[expr {[info exists ::env(MODE)] ? "$::env(MODE)_" : ""}]$corner.spef
set spef [expr {"spef" in $views ? "$folder/ossa_simt_$corner.spef" : $scratch}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
if {"spef" ni $views} { file delete $spef }

# The timing model's port arcs must not count an outside driver, so the Makefile gives this session
# constraints without set_driving_cell.
if {"liberty" in $views} {
  write_timing_model -scene $corner -library_name ossa_simt_$corner -cell_name ossa_simt $folder/ossa_simt_$corner.lib
}

if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $folder/ossa_simt.lef
}

# The netlist leaves out the cells that carry no logic.
if {"netlist" in $views} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $folder/ossa_simt.v
}

# With scan_en held high the open timer passes no rising edge through the kit's clock gate, so a port delay
# whose reference pin lies behind a gate times nothing there. The written delays are moved to the clock pin
# of an ungated register, the one nearest the mean arrival at both SS and FF. This block comes last, since
# it reads the fast libraries over the slow ones.
if {"sdc" in $views} {
  if {$corner ne "ss"} { error "views: the constraints are written at ss, not $corner" }
  set sdc $folder/ossa_simt_$::env(MODE).sdc
  write_sdc $sdc

  # clock pins that the clock port reaches through buffers and inverters alone
  proc ungated_clock_pins {clock} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
    }
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} { dict set registers [get_full_name $pin] 1 }
    }
    set found {}
    set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
    while {[llength $nets]} {
      set next {}
      foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
        if {[dict exists $registers [get_full_name $pin]]} {
          lappend found [get_full_name $pin]
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell liberty_cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set nets $next
    }
    return $found
  }

  # rising-edge arrival at the pin, midway between early and late
  proc rise_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
    expr {($early + $late) / 2}
  }

  # offsets at SS, then at FF
  # Read after the slow libraries, the fast ones give the delays (pins and functions stay with the first
  # read), so the session then times as one loaded at FF. The macros have one view for both.
  set offsets {}
  foreach clock [lmap object [all_clocks] { get_name $object }] {
    set mean [mean_clock_arrival $clock]
    foreach pin [ungated_clock_pins $clock] {
      set arrival [rise_arrival $clock $pin]
      if {$arrival ne ""} { dict set offsets $clock $pin [expr {$arrival - $mean}] }
    }
  }
  foreach vt [lsearch -all -inline -not $thresholds RVT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    }
  }
  if {"RVT" in $thresholds} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_FF_nldm_*.lib*]] 0]
    }
  } else {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*]
  }
  read_extra_vts $corner FF

  # nearest at the worse of the two corners
  set chosen {}
  dict for {clock pins} $offsets {
    set mean [mean_clock_arrival $clock]
    set ranked {}
    dict for {pin slow} $pins {
      set fast [expr {[rise_arrival $clock $pin] - $mean}]
      lappend ranked [list [expr {max(abs($slow), abs($fast))}] $pin $slow $fast]
    }
    dict set chosen $clock [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
    puts "views: $clock: [llength $ranked] ungated registers, reference [dict get $chosen $clock]"
  }

  # reference pins replaced, with a note on each clock's pin ahead of the first
  set handle [open $sdc]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set note {}
  dict for {clock reference} $chosen {
    lassign $reference pin slow fast
    lappend note [format "#   %s %s: SS %+.1f, FF %+.1f" $clock $pin $slow $fast]
  }
  set written {}
  set noted 0
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock old]} {
      if {![dict exists $chosen $clock]} { error "views: no ungated register on $clock for its port delays" }
      if {!$noted} {
        lappend written "# Port delays count from the clock pin of an ungated register, which the open timer clocks in every" \
          "# mode. Its arrival less the mean arrival over the clock's registers, in ps:" {*}$note
        set noted 1
      }
      set line [string map [list "-reference_pin \[get_pins \{$old\}\]" "-reference_pin \[get_pins \{[lindex [dict get $chosen $clock] 0]\}\]"] $line]
    }
    lappend written $line
  }
  set handle [open $sdc w]
  puts $handle [join $written "\n"]
  close $handle
}
