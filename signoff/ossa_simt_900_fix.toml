# Release 1.5: the repair release of the 900 MHz grade. Release 1.1's sources with the repair patches,
# implemented again from synthesis on release 1.0's outline and pins with the keep-out at the requirement's
# place, and spare cells added on its final layout as in release 1.4.
include = ["signoff/ossa_simt_900_fix.limits.toml"]
design = "fix/design.json"

[files]
synth = "build/fix/synth/ossa_simt.v"
def = "build/fix_spare/final/final.def"
gds = "build/fix_spare/final/final.gds"

# The spares are added on release 1.5's final layout as release 1.4's are on release 1.3's: its boundary,
# placement, clock tree and logic stay, and so do the wires and vias from M4 up, the clock trunks among them.
[frozen]
start = "build/fix/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M4", "M5", "M6", "M7", "V3", "V4", "V5", "V6"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and tie nets (all named spare_) are added; fill gives way to them, which placement does not count"

[[mode]]
name = "func"
sdc = ["constraints/g900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g900/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/fix/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/fix/src/rtl/macros/fakeregfile_64x64.sv"]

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

# faults planted in the release's own files
[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/intrude_keepout.py cell build/fix_spare/final/final.def"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --outline-of-release --platform $FLOW_HOME/platforms/asap7 --floorplan build/fix/floorplan/floorplan.def --placed build/fix_spare/final/final.def"
says = "FAIL: no cell overlaps the keep-out"
needs = ["build/fix/floorplan/floorplan.def", "build/fix_spare/final/final.def"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/intrude_keepout.py wire build/fix_spare/final/final.def"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --outline-of-release --platform $FLOW_HOME/platforms/asap7 --floorplan build/fix/floorplan/floorplan.def --placed build/fix_spare/final/final.def"
says = "FAIL: no signal wire on M1 to M5 in the keep-out"
needs = ["build/fix/floorplan/floorplan.def", "build/fix_spare/final/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan.py cut build/fix_spare/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900_fix.toml python3 scripts/scan_shift.py build/fix_spare/final/final.v --spares flow/g900_fix_spare_settings.tcl"
says = "is cut: constant 0 does not go back to scan_in"
needs = ["build/fix_spare/final/final.v"]

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/break_scan.py enable build/fix_spare/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900_fix.toml python3 scripts/scan_shift.py build/fix_spare/final/final.v --spares flow/g900_fix_spare_settings.tcl"
says = "FAIL: the pattern does not pass through chain"
needs = ["build/fix_spare/final/final.v"]

[[fault]]
name = "unreset_done_warp"
build = "patch -s -p1 -d build/fix/src < tests/faults/unreset_done_warp_fix.patch"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900_fix.toml python3 scripts/four_state.py"
says = "FAIL: a control output was unknown"
needs = ["build/fix/src/rtl/branch_unit.sv"]

[[fault]]
name = "clock_gates_bypassed"
build = "python3 tests/faults/bypass_clock_gates.py build/fix/synth/ossa_simt.v"
command = "python3 scripts/gated_share.py build/fix/synth/ossa_simt.v"
says = "the gated share misses its target"
needs = ["build/fix/synth/ossa_simt.v"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py build/fix_spare/final/final.def"
command = "python3 scripts/vt_share.py build/fix_spare/final/final.def"
says = "the SLVT share misses its target"
needs = ["build/fix_spare/final/final.def"]

[[fault]]
name = "slow_clock_arc"
build = "python3 tests/faults/slow_minimum_period.py build/fix_spare/views/ossa_simt_ss.lib 1150"
command = "python3 scripts/minimum_period.py build/fix_spare/views/ossa_simt_ss.lib --clock clk --period 1111"
says = "FAIL: minimum period of clk"
needs = ["build/fix_spare/views/ossa_simt_ss.lib"]

[[fault]]
name = "lane_gates_open"
build = "python3 tests/faults/open_lane_gates.py build/fix_spare/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900_fix.toml python3 scripts/power_ratio.py --netlist build/fix_spare/final/final.v --jobs 2"
says = "<= 0.15 missed"
needs = ["build/fix_spare/final/final.v"]
release = true

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/spare_faults.py remove_cluster build/fix_spare/final/final.def"
command = "python3 scripts/spare_check.py --def build/fix_spare/final/final.def --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --platform $FLOW_HOME/platforms/asap7"
says = "missing in c"
needs = ["build/fix_spare/final/final.def"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_faults.py float_input build/fix_spare/final/final.def"
command = "python3 scripts/spare_check.py --def build/fix_spare/final/final.def --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --platform $FLOW_HOME/platforms/asap7"
says = "FAIL: every spare input and clock pin is on its own cluster's tie net"
needs = ["build/fix_spare/final/final.def"]

[[fault]]
name = "spare_wired_into_logic"
build = "python3 tests/faults/spare_faults.py wire_into_logic build/fix_spare/final/final.def"
command = "python3 scripts/spare_check.py --def build/fix_spare/final/final.def --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --platform $FLOW_HOME/platforms/asap7"
says = "FAIL: no spare output is connected"
needs = ["build/fix_spare/final/final.def"]

[[fault]]
name = "scan_flop_unlinked_layout"
build = "python3 tests/faults/break_scan.py unlink build/fix_spare/final/final.def"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/g900_settings.tcl --settings flow/g900_fix_settings.tcl --settings flow/g900_fix_spare_settings.tcl --outline-of-release --platform $FLOW_HOME/platforms/asap7 --floorplan build/fix/floorplan/floorplan.def --placed build/fix_spare/final/final.def"
says = "off every chain, such as"
needs = ["build/fix/floorplan/floorplan.def", "build/fix_spare/final/final.def"]

[[fault]]
name = "scan_flop_unlinked_netlist"
build = "python3 tests/faults/break_scan.py unlink build/fix_spare/final/final.v"
command = "SIGNOFF_CONFIG=signoff/ossa_simt_900_fix.toml python3 scripts/scan_shift.py build/fix_spare/final/final.v --spares flow/g900_fix_spare_settings.tcl"
says = "flops are on no chain"
needs = ["build/fix_spare/final/final.v"]

# release 1.3's targets (derived in the run record of the 900 MHz grade); the throughput figure is now the
# worst kernel of the workload run, which the locked limit holds to 10 cycles per warp instruction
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

# hand-off views of release 1.5 committed under views/fix (make fix-spare-views-commit), equal to those just built
[[rebuilt]]
committed = "views/fix/ossa_simt.lef"
built = "build/fix_spare/views/ossa_simt.lef"

[[rebuilt]]
committed = "views/fix/ossa_simt_ss.lib"
built = "build/fix_spare/views/ossa_simt_ss.lib"

[[rebuilt]]
committed = "views/fix/ossa_simt_ff.lib"
built = "build/fix_spare/views/ossa_simt_ff.lib"

[[rebuilt]]
committed = "views/fix/ossa_simt_func.sdc"
built = "build/fix_spare/views/ossa_simt_func.sdc"

[[rebuilt]]
committed = "views/fix/ossa_simt_shift.sdc"
built = "build/fix_spare/views/ossa_simt_shift.sdc"

[[rebuilt]]
committed = "views/fix/ossa_simt_shift_pins.sdc"
built = "build/fix_spare/views/ossa_simt_shift_pins.sdc"
