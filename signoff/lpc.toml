include = "signoff/lpc.limits.toml"
design = "design.json"

[files]
synth = "build/lpc/results/asap7/lpc/base/1_2_yosys.v"
odb = "build/lpc/results/asap7/lpc/base/6_final.odb"
gds = "build/lpc/results/asap7/lpc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
