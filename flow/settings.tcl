# Ossa-SIMT layout settings, by stage (um unless named)

# setup
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan
set utilization 0.54
set aspect_ratio 1.5
set core_margin 2.16
set macro_channel 15.0
set pair_gap 2.0
set register_macro fakeram_256x128
set stack_macro fakeregfile_64x64
set bank_pattern {bank\\?\[(\d+)\\?\]}
set stack_gap 2.16
set macro_halo_x 0.4
set macro_halo_y 1.08
set row_min_width 14.0
set tap_distance 25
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
set pins_west {clk rst_n ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out scan_en scan_in* scan_out*}

# power grid
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set mesh_width 1.6
set mesh_pitch 25.0

# scan
set scan_chains_core 16
set scan_chains_ring 1
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_output_gate AND2x2_ASAP7_75t_L
set async_inputs {rst_n ring_rst_n}

# placement
set place_density 0.62
