# Correlator top sign-off

include = "signoff/nrc_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/nrc_top/results/1_synth.v"
odb = "build/nrc_top/results/6_final.odb"
gds = "build/nrc_top/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]
