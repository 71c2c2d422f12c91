# Release 1.3, the 900 MHz grade of release 1.1: release 1.1's RTL and bench implemented again from synthesis
# at a core clock of 1.111 ns, on release 1.0's outline and pins.
include = ["signoff/ossa_simt_900.limits.toml"]
design = "g900/design.json"

[files]
synth = "build/g900/synth/ossa_simt.v"
def = "build/g900/final/final.def"
gds = "build/g900/final/final.gds"

# The grade drops into release 1.1's place: its ports, pins, their layers and order, and the outline are those
# of release 1.0's floorplan, which release 1.1 kept.
[frozen]
start = "build/flow/floorplan/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1's views on the die, so its boundary stays as it is"

[[mode]]
name = "func"
sdc = ["constraints/g900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g900/shift.sdc"]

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

# faults planted in the grade's own files
[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/intrude_keepout.py cell build/g900/final/final.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --settings flow/g900_settings.tcl --outline-of-release --platform $FLOW_HOME/platforms/asap7 --floorplan build/g900/floorplan/floorplan.def --placed build/g900/final/final.def"
says = "FAIL: no cell overlaps the keep-out"
needs = ["build/g900/floorplan/floorplan.def", "build/g900/final/final.def"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/intrude_keepout.py wire build/g900/final/final.def"
command = "python3 scripts/check_floorplan.py --keepout-from-core --settings flow/settings.tcl --settings flow/g900_settings.tcl --outline-of-release --platform $FLOW_HOME/platforms/asap7 --floorplan build/g900/floorplan/floorplan.def --placed build/g900/final/final.def"
says = "FAIL: no signal wire on M1 to M5 in the keep-out"
needs = ["build/g900/floorplan/floorplan.def", "build/g900/final/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan.py cut build/g900/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900.toml python3 scripts/scan_shift.py build/g900/final/final.v"
says = "is cut: constant 0 does not go back to scan_in"
needs = ["build/g900/final/final.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan.py enable build/g900/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900.toml python3 scripts/scan_shift.py build/g900/final/final.v"
says = "FAIL: the pattern does not pass through chain"
needs = ["build/g900/final/final.v"]

[[fault]]
name = "unreset_done_warp"
build = "patch -s -p1 -d build/eco1/src < tests/faults/unreset_done_warp.patch"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900.toml python3 scripts/four_state.py"
says = "FAIL: a control output was unknown"
needs = ["build/eco1/src/rtl/branch_unit.sv"]

[[fault]]
name = "clock_gates_bypassed"
build = "python3 tests/faults/bypass_clock_gates.py build/g900/synth/ossa_simt.v"
command = "python3 scripts/gated_share.py build/g900/synth/ossa_simt.v"
says = "the gated share misses its target"
needs = ["build/g900/synth/ossa_simt.v"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py build/g900/final/final.def"
command = "python3 scripts/vt_share.py build/g900/final/final.def"
says = "the SLVT share misses its target"
needs = ["build/g900/final/final.def"]

[[fault]]
name = "slow_clock_arc"
build = "python3 tests/faults/slow_minimum_period.py build/g900/views/ossa_simt_ss.lib 1150"
command = "python3 scripts/minimum_period.py build/g900/views/ossa_simt_ss.lib --clock clk --period 1111"
says = "FAIL: minimum period of clk"
needs = ["build/g900/views/ossa_simt_ss.lib"]

[[fault]]
name = "lane_gates_open"
build = "python3 tests/faults/open_lane_gates.py build/g900/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900.toml python3 scripts/power_ratio.py --netlist build/g900/final/final.v --jobs 2"
says = "<= 0.15 missed"
needs = ["build/g900/final/final.v"]
release = true

# the grade's own targets, derived in the run record of the 900 MHz grade
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "leakage_power_mw"
max = 1.2794

[[goal]]
figure = "power_mw"
max = 54.9

[[goal]]
figure = "bench_ls_cycles_per_row"
max = 1.0

[[goal]]
figure = "bench_cycles_per_instruction"
max = 9.586

# hand-off views of the grade committed under views/g900 (make g900-views-commit), equal to those just built
[[rebuilt]]
committed = "views/g900/ossa_simt.lef"
built = "build/g900/views/ossa_simt.lef"

[[rebuilt]]
committed = "views/g900/ossa_simt_ss.lib"
built = "build/g900/views/ossa_simt_ss.lib"

[[rebuilt]]
committed = "views/g900/ossa_simt_ff.lib"
built = "build/g900/views/ossa_simt_ff.lib"

[[rebuilt]]
committed = "views/g900/ossa_simt_func.sdc"
built = "build/g900/views/ossa_simt_func.sdc"

[[rebuilt]]
committed = "views/g900/ossa_simt_shift.sdc"
built = "build/g900/views/ossa_simt_shift.sdc"

[[rebuilt]]
committed = "views/g900/ossa_simt_shift_pins.sdc"
built = "build/g900/views/ossa_simt_shift_pins.sdc"
