# Release 1.5, the grade's repair release: settings read over flow/settings.tcl and flow/g900_settings.tcl

# floorplan
set keepout_reference die
