# Ossa-SIMT 900 MHz grade, scan shift mode (ps, fF)

# clocks: both at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file and stack macros have a typical view only, so they take 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Shift: scan_en holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" ls_*]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# front end, adjacent
set front_in [get_ports -filter "direction == input" fe_*]
set front_out [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core -max 500 $front_in
set_input_delay {*}$core -min 0 $front_in
set_output_delay {*}$core -max 500 $front_out
set_output_delay {*}$core -min 0 $front_out

# load-store, across the core
set store_in [get_ports -filter "direction == input" ls_*]
set store_out [get_ports -filter "direction == output" ls_*]
set_input_delay {*}$core -max 680 $store_in
set_input_delay {*}$core -min 0 $store_in
set_output_delay {*}$core -max 680 $store_out
set_output_delay {*}$core -min 0 $store_out

# register ring
set ring_in [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan chains: 16 on clk, the last on ring_clk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 4500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# asynchronous reset inputs
# Each reset enters its own two-flop synchronizer. The input delay of 0 only gives the path a start; the bound
# keeps the wire to the first stage within a core cycle. Hold is not checked, since the synchronizer takes a
# late edge one cycle later.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core: warp enables and the counter request
# Independent bits into two-flop synchronizers, bounded so that a change reaches every first stage within one
# core cycle. Hold has no meaning between unrelated clocks.
set ring_to_core [get_pins {u_ring.g_enable*.u_enable_sync.meta*/D u_ring.u_request_sync.meta*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# core to ring: warp errors and the counter acknowledge
# The same kind of synchronizers in the other direction.
set core_to_ring [get_pins {u_ring.g_error*.u_error_sync.meta*/D u_ring.u_acknowledge_sync.meta*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# core to ring: counter snapshot
# The snapshot holds still from before the acknowledge toggles until the ring side has copied it (into the copy
# register, or straight into the shift register on a capture), so only its skew across the bits is bounded.
set snapshot_copy [get_pins {u_ring.counter_copy*/D u_ring.shift_reg*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $snapshot_copy
set_false_path -hold -from [get_clocks clk] -to $snapshot_copy
