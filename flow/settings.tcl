# Ossa-SIMT layout settings, by stage (um unless named)

# setup
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set thresholds {LVT SLVT}

# floorplan
set utilization 0.54
# core width and height fixed at RTL freeze (frozen netlist at 53.98%)
set frozen_core {238.68 157.68}
set aspect_ratio 1.5
set core_margin 2.16
set macro_channel 15.0
set pair_gap 2.0
set register_macro fakeram_256x128
set stack_macro fakeregfile_64x64
set bank_pattern {bank\\?\[(\d+)\\?\]}
set stack_origin {150.0 0.0}
set stack_orient R0
set stack_pin_channel 6.0
set macro_halo_x 0.4
set macro_halo_y 1.08
set row_min_width 14.0
set tap_distance 25
# the keep-out counts from the core's edges, as releases 1.0 to 1.4 were laid out
set keepout_reference core
set keepout_size 15.0
set keepout_along 0.40
set keepout_inside 20.0
set keepout_layers {M1 M2 M3 M4 M5}

# pins
set pin_layer_north M5
set pin_layer_east M4
set pin_layer_west M4
set pins_north {fe_inst_* fe_launch_* fe_done_* fe_redirect_*}
set pins_east {ls_req_* ls_ret_*}
set pins_alone {clk {south M5 0.5}}
set pins_west {rst_n ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out scan_en scan_in* scan_out*}

# power grid
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set strap7_width 0.544
set strap7_pitch 12.5
set strap7_offset 8.0
set via6_pitch {0.34 0.08}
set mesh_width 2.0
set mesh_pitch 25.0
set mesh_offsets {VSS {2.0 20.75} VDD {8.25 14.5}}

# scan
set scan_chains_core 16
set scan_chains_ring 1
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_output_gate AND2x2_ASAP7_75t_L
set async_inputs {rst_n ring_rst_n}

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set place_route_target 0.85

# clock tree, times in ps
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_slew 50
set clock_cluster_size 20
set hold_margin 10

# routing
# Global routing counts only the gcell edges that a wire crosses, so each layer keeps a reserve for the wires
# that stay inside one gcell (pin access, jogs): their share at the 99th percentile of gcells, measured on the
# routed layout by scripts/pin_access.py, with 0.05 more on M2 and M3 for the tracks that cell-pin vias block.
set route_adjustments {M2 0.20 M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set route_setup_floor -25

# fill
set filler_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
