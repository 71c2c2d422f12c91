# Power grid: rails on M1 and M2, straps on M5 and M6 over logic and macros, mesh on M8 and M9 with the pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails and M5 straps stop at the keep-out's routing blockages; M6 and the mesh pass over it.
lassign $supply_layers mesh_low mesh_high
define_pdn_grid -name core -voltage_domains CORE -pins [list $mesh_high]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing 0.072 -pitch $strap5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing 0.096 -pitch $strap6_pitch -offset 0.513
add_pdn_stripe -grid core -layer $mesh_low -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer $mesh_high -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias from M6 to M8 and from M8 to M9 take a wider cut pitch than the default arrays, which break
# the via spacing rules of the kit's deck.
add_pdn_connect -grid core -layers [list M6 $mesh_low] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $mesh_low $mesh_high] -cut_pitch {0.114 0.114}

# macros: the core's M5 straps reach their M4 supply pins
define_pdn_grid -name macros -macro -cells [list $register_macro $stack_macro] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
