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
