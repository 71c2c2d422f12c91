# Hand-off views of the final layout, one corner a session: SPEF and Liberty, and LEF, netlist and SDC

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set folder $::env(VIEW_DIR)
set views $::env(VIEWS)
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "views: one corner a session, not $corners" }

# Parasitics are extracted in each session, since port budgets count from the clock arrival on the wires.
set spef [expr {"spef" in $views ? "$folder/ossa_simt_$corner.spef" : "$folder/scratch_$corner.spef"}]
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

if {"sdc" in $views} {
  write_sdc $folder/ossa_simt_$::env(MODE).sdc
}
