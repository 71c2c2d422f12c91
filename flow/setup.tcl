# Libraries, corners and design loading for every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A build with settings of its own (the 900 MHz grade and its repair release) names more files, read over
# these in order.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) { source $settings_file }
}
set platform $::env(PLATFORM_DIR)

# options that only the installed place-and-route tool takes, from tools/
set clock_tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# corners
# Setup is judged at SS and hold at SS and FF. The macros have a typical view only, which stands in at every
# corner. Without RVT in the layout's flavours, the RVT buffer library is read for the port drivers of the
# constraints alone; with it, the older of the kit's two RVT files is read, as sign-off reads it.
# A session may load other corners (CORNERS), such as the typical one for clock slew or one corner alone for a view.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt [lsearch -all -inline -not $thresholds RVT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  if {"RVT" in $thresholds} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_*.lib*]] 0]
    }
  } else {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
  }
  read_liberty -corner $corner $lib_dir/$register_macro.lib
  read_liberty -corner $corner $lib_dir/$stack_macro.lib
}

# physical views
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt [concat [lsearch -all -inline -not $thresholds RVT] [lsearch -all -inline $thresholds RVT]] {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
lappend lef_files $platform/lef/$register_macro.lef $platform/lef/$stack_macro.lef

# cells that repair may not use
# RVT stays out of a layout that does not name it; where it does, flops keep a faster flavour for their
# clock-to-output. Flops keep a scan twin, and the platform's weak drives and extra clock gates stay out.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
if {"RVT" in $thresholds} {
  set dont_use [linsert $dont_use 0 DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R]
} else {
  set dont_use [linsert $dont_use 0 *_ASAP7_75t_R]
}

# A constraint whose name matches nothing is an error here, where the timer would only warn and drop it.
# Queries by -of_objects or with -quiet are left alone, since they may rightly come back empty.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::loose_QUERY {*}$flags $pattern]]} { error "QUERY $pattern matches nothing" }
        }
      }
      return [::loose_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error "$file: $message" }
}

# A stage starts from the netlist (with LEF) or from the database of the stage before. The constraints
# come after any edit that replaces cells, since the timer drops exceptions on the pins of removed cells.
proc load_design {start} {
  if {[file extension $start] eq ".odb"} {
    read_db $start
  } else {
    foreach lef $::lef_files { read_lef $lef }
    read_verilog $start
    link_design ossa_simt
  }

  # wire parasitics; the platform leaves M8 and M9 without resistance, which stops grid analysis
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  if {[file extension $start] eq ".odb"} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
  set_dont_use $::dont_use
}
