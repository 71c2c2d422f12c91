# A finished stage leaves its database, a DEF and a netlist for the next stage and for sign-off

proc save_stage {name} {
  set folder $::env(STAGE_DIR)
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
}
