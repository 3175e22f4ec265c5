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

[[mode]]
name = "func"
sdc = ["constraints/lpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
