# Release 1.2: threshold swaps on release 1.1's final layout. Function and bench are release 1.1's.
include = ["signoff/ossa_simt_eco2.limits.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/synth/ossa_simt.v"
def = "build/eco2/final/final.def"
gds = "build/eco2/final/final.gds"

# Only cell flavours change: everything else of release 1.1's final layout stays, every signal layer and its
# vias included, and the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/eco1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "release 1.2 changes the threshold flavour of cells on their own footprint and nothing else"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_reg", "u_ring.request"]
reason = "warp enables (independent bits) and the counter request, ring_clk into clk through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_branch.warp_error", "u_ring.acknowledge"]
reason = "warp error bits (independent) and the counter acknowledge, clk into ring_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
gated_by = ["u_ring.u_acknowledge_sync"]
reason = "counter snapshot, held stable by the toggle handshake and copied when the synchronized acknowledge matches the request"

[power]
mode = "func"
sources.VDD = [["M9", 16.66, 31.0], ["M9", 16.66, 81.0], ["M9", 16.66, 131.0], ["M9", 66.66, 31.0], ["M9", 66.66, 81.0], ["M9", 66.66, 131.0], ["M9", 116.66, 31.0], ["M9", 116.66, 81.0], ["M9", 116.66, 131.0], ["M9", 166.66, 31.0], ["M9", 166.66, 81.0], ["M9", 166.66, 131.0], ["M9", 216.66, 31.0], ["M9", 216.66, 81.0], ["M9", 216.66, 131.0]]
sources.VSS = [["M9", 4.16, 31.0], ["M9", 4.16, 81.0], ["M9", 4.16, 131.0], ["M9", 54.16, 31.0], ["M9", 54.16, 81.0], ["M9", 54.16, 131.0], ["M9", 104.16, 31.0], ["M9", 104.16, 81.0], ["M9", 104.16, 131.0], ["M9", 154.16, 31.0], ["M9", 154.16, 81.0], ["M9", 154.16, 131.0], ["M9", 204.16, 31.0], ["M9", 204.16, 81.0], ["M9", 204.16, 131.0]]

[[allow]]
what = "unread_input"
names = ["fe_launch_pc"]
reason = "the front end fetches from the launch PC itself; the launch entry's PC is never a redirect target, since every branch that pushes above it first rewrites it as a reconvergence entry, so synthesis drops the field"

# faults planted in release 1.2's own files
[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/intrude_keepout.py cell build/eco2/final/final.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --platform $FLOW_HOME/platforms/asap7 --floorplan build/flow/floorplan/floorplan.def --placed build/eco2/final/final.def"
says = "FAIL: no cell overlaps the keep-out"
needs = ["build/flow/floorplan/floorplan.def", "build/eco2/final/final.def"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/intrude_keepout.py wire build/eco2/final/final.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --platform $FLOW_HOME/platforms/asap7 --floorplan build/flow/floorplan/floorplan.def --placed build/eco2/final/final.def"
says = "FAIL: no signal wire on M1 to M5 in the keep-out"
needs = ["build/flow/floorplan/floorplan.def", "build/eco2/final/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan.py cut build/eco2/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_eco2.toml python3 scripts/scan_shift.py build/eco2/final/final.v"
says = "is cut: constant 0 does not go back to scan_in"
needs = ["build/eco2/final/final.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan.py enable build/eco2/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_eco2.toml python3 scripts/scan_shift.py build/eco2/final/final.v"
says = "FAIL: the pattern does not pass through chain"
needs = ["build/eco2/final/final.v"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py build/eco2/final/final.def"
command = "python3 scripts/vt_share.py build/eco2/final/final.def"
says = "the SLVT share misses its target"
needs = ["build/eco2/final/final.def"]

[[fault]]
name = "gds_metal_changed"
build = "klayout -zz -r tests/faults/add_gds_shape.py -rd gds=build/eco2/final/final.gds -rd layer=30/0"
command = "klayout -zz -r scripts/gds_layers.py -rd before=build/eco1/final/final.gds -rd after=build/eco2/final/final.gds -rd lyp=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp -rd report=build/eco2/final/gds_layers_fault.txt -rd expect=\"SLVT LVT\" -rd expect_texts=M1.pin"
says = "layer M3 differs and is not expected to"
needs = ["build/eco1/final/final.gds", "build/eco2/final/final.gds"]

[[fault]]
name = "unreset_done_warp"
build = "patch -s -p1 -d build/eco1/src < tests/faults/unreset_done_warp.patch"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_eco2.toml python3 scripts/four_state.py"
says = "FAIL: a control output was unknown"
needs = ["build/eco1/src/rtl/branch_unit.sv"]

[[fault]]
name = "lane_gates_open"
build = "python3 tests/faults/open_lane_gates.py build/eco2/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_eco2.toml python3 scripts/power_ratio.py --netlist build/eco2/final/final.v --jobs 2"
says = "<= 0.15 missed"
needs = ["build/eco2/final/final.v"]
release = true

# release 1.2's own targets, derived in its run record
# leakage at most half of release 1.1's 1.2794 mW (sign-off power check, run t2r)
[[goal]]
figure = "leakage_power_mw"
max = 0.6397

# setup room for the next change: the flow's extraction read about 6 ps above the sign-off's in release 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# no more power than release 1.1 (47.97 mW), the port at one row a cycle, the workload no slower than 1.1's
[[goal]]
figure = "power_mw"
max = 47.97

[[goal]]
figure = "bench_ls_cycles_per_row"
max = 1.0

[[goal]]
figure = "bench_cycles_per_instruction"
max = 9.598

# hand-off views of release 1.2 committed under views/eco2 (make eco2-views-commit), equal to those just built
[[rebuilt]]
committed = "views/eco2/ossa_simt.lef"
built = "build/eco2/views/ossa_simt.lef"

[[rebuilt]]
committed = "views/eco2/ossa_simt_ss.lib"
built = "build/eco2/views/ossa_simt_ss.lib"

[[rebuilt]]
committed = "views/eco2/ossa_simt_ff.lib"
built = "build/eco2/views/ossa_simt_ff.lib"

[[rebuilt]]
committed = "views/eco2/ossa_simt_func.sdc"
built = "build/eco2/views/ossa_simt_func.sdc"

[[rebuilt]]
committed = "views/eco2/ossa_simt_shift.sdc"
built = "build/eco2/views/ossa_simt_shift.sdc"

[[rebuilt]]
committed = "views/eco2/ossa_simt_shift_pins.sdc"
built = "build/eco2/views/ossa_simt_shift_pins.sdc"
