# Range-gate slice sign-off

# The IR run is fed at the top's M7 landing points, generated from the routed slice
include = ["signoff/nrc_slice.limits.toml", "signoff/nrc_slice.landings.toml"]
design = "designs/nrc_slice.json"
patience = 4

[files]
synth = "build/nrc_slice/results/1_synth.v"
odb = "build/nrc_slice/results/6_final.odb"
gds = "build/nrc_slice/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nrc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrc_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/nrc_slice.bist.sdc"]

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[*]", "scan_in[*]", "scan_en", "test_mode"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after global placement"

# Port budgets from the top floorplan
[[timing.port]]
name = "smp_in_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "smp_out_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.3]
