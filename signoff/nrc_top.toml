# Correlator top sign-off

# The IR run is fed at the bumps, generated from the top's floorplan
include = ["signoff/nrc_top.limits.toml", "signoff/nrc_top.bumps.toml"]
design = "design.json"
patience = 8

# The slice's views come from its routed layout. Before the slice is routed, as in CI, give
# -D slice_views=build/nrc_top/abstract for the abstract of the placed slice.
# The top's build folder is build/nrc_top, as the Makefile's; -D top_build=DIR judges a trial
# run's folder instead.
[vars]
slice_views = "build/nrc_slice/views"
top_build = "build/nrc_top"

[files]
synth = "$top_build/results/1_synth.v"
odb = "$top_build/results/6_final.odb"
gds = "$top_build/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# Slice as a hardened block
[[macro]]
name = "nrc_slice"
lef = "$slice_views/nrc_slice.lef"
gds = "build/nrc_slice/results/6_final.gds"
lib = { slow = "$slice_views/nrc_slice_slow.lib", typical = "$slice_views/nrc_slice_typical.lib", fast = "$slice_views/nrc_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrc_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/nrc_top.bist.sdc"]

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[*]", "scan_in[*]", "scan_en", "test_mode"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after global placement"

# AHB inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register file serves sequential and non-sequential transfers alike, so only htrans[1], which marks an active transfer, is read"

# Test and BIST port budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.3]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "shift"]
reason = "core reset pin, synchronized into clk by a three-stage chain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func", "bist", "shift"]
reason = "fabric reset pin, synchronized by a three-stage chain into hclk, and into clk where it holds off the capture of the register handshake"

# The shift mode leaves test_mode free, so that its paths are timed at the shift period
[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test mode pin: set before a test and held through it; in the shift mode it reaches the test enable of the status register's clock gate"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "test pin, asynchronous to clk"

# Functional port budgets in shift mode, as the SDC keeps them there
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req_q", "u_ahb_regs.ack_q"]
reason = "request and acknowledge of the four-phase handshake that mirrors the registers into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.image_q", "u_ahb_regs.snapshot_q"]
reason = "configuration image and status snapshot, held stable while the request or the acknowledge is up and captured on its synchronized edge"
