# Power grid: rails on M1 and M2, straps on M5, M6 and M7 over logic and macros, mesh on M8 and M9 with the pins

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

# M6 and M8 both run east to west, so the upright M7 straps carry the current between them.
add_pdn_stripe -grid core -layer M7 -width $strap7_width -spacing [expr {$strap7_pitch / 2 - $strap7_width}] \
  -pitch $strap7_pitch -offset $strap7_offset

# The mesh repeats every mesh_pitch with two straps of each net, placed so that the feed points of the
# drop analysis (one a rail every 50 um on M9) land on straps of their own net.
foreach layer $supply_layers {
  dict for {net offsets} $mesh_offsets {
    foreach offset $offsets {
      add_pdn_stripe -grid core -layer $layer -nets $net -width $mesh_width -pitch $mesh_pitch -offset $offset
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The grid's vias above M6 take wider cut pitches than pdngen's default arrays, which break the via spacing
# rules of the kit's deck (V6 in arrays wants 45 nm).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via6_pitch
add_pdn_connect -grid core -layers [list M7 $mesh_low] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $mesh_low $mesh_high] -cut_pitch {0.114 0.114}

# macros: the core's M5 straps reach their M4 supply pins
define_pdn_grid -name macros -macro -cells [list $register_macro $stack_macro] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
