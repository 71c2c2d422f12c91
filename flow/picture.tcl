# Picture of a saved layout, read from its DEF

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]
# every flavour's cells, since a layout may use RVT as well
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef $register_macro.lef $stack_macro.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF_FILE)

# cells, macros, pins and blockages, without the supply grid that would hide them
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.12}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
