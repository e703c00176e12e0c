# Range-gate slice sign-off

include = "signoff/nrc_slice.limits.toml"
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
