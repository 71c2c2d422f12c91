# Ossa-SIMT warp execution slice, repair release at 800 MHz: the block's limits from its specification, unchanged
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.5

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ls_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_shift", "ring_capture", "ring_update"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_instruction"
max = 10

# outline fixed at RTL freeze: 1.5:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 39366
max = 39366
