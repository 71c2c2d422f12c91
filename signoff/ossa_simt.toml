include = "signoff/ossa_simt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ossa_simt.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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

[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/intrude_keepout.py cell build/flow/place/placed.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --platform $FLOW_HOME/platforms/asap7 --floorplan build/flow/floorplan/floorplan.def --placed build/flow/place/placed.def"
says = "FAIL: no cell overlaps the keep-out"
needs = ["build/flow/floorplan/floorplan.def", "build/flow/place/placed.def"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/intrude_keepout.py wire build/flow/final/final.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --platform $FLOW_HOME/platforms/asap7 --floorplan build/flow/floorplan/floorplan.def --placed build/flow/final/final.def"
says = "FAIL: no signal wire on M1 to M5 in the keep-out"
needs = ["build/flow/floorplan/floorplan.def", "build/flow/final/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan.py cut build/flow/place/placed.v"
command = "python3 scripts/scan_shift.py build/flow/place/placed.v"
says = "is cut: constant 0 does not go back to scan_in"
needs = ["build/flow/place/placed.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan.py enable build/flow/place/placed.v"
command = "python3 scripts/scan_shift.py build/flow/place/placed.v"
says = "FAIL: the pattern does not pass through chain"
needs = ["build/flow/place/placed.v"]

[[fault]]
name = "unreset_done_warp"
patch = "tests/faults/unreset_done_warp.patch"
command = "python3 scripts/four_state.py"
says = "FAIL: a control output was unknown"

[[fault]]
name = "clock_gates_bypassed"
build = "python3 tests/faults/bypass_clock_gates.py build/flow/synth/ossa_simt.v"
command = "python3 scripts/gated_share.py build/flow/synth/ossa_simt.v"
says = "the gated share misses its target"
needs = ["build/flow/synth/ossa_simt.v"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py build/flow/place/placed.def"
command = "python3 scripts/vt_share.py build/flow/place/placed.def"
says = "the SLVT share misses its target"
needs = ["build/flow/place/placed.def"]

[[fault]]
name = "lane_gates_open"
build = "python3 tests/faults/open_lane_gates.py build/flow/synth/ossa_simt.v"
command = "python3 scripts/power_ratio.py --netlist build/flow/synth/ossa_simt.v --jobs 2"
says = "<= 0.15 missed"
needs = ["build/flow/synth/ossa_simt.v"]
release = true

# hand-off views committed under views/ (make views-commit), equal to those just built
[[rebuilt]]
committed = "views/ossa_simt.lef"
built = "build/flow/views/ossa_simt.lef"

[[rebuilt]]
committed = "views/ossa_simt_ss.lib"
built = "build/flow/views/ossa_simt_ss.lib"

[[rebuilt]]
committed = "views/ossa_simt_ff.lib"
built = "build/flow/views/ossa_simt_ff.lib"

[[rebuilt]]
committed = "views/ossa_simt_func.sdc"
built = "build/flow/views/ossa_simt_func.sdc"

[[rebuilt]]
committed = "views/ossa_simt_shift.sdc"
built = "build/flow/views/ossa_simt_shift.sdc"
