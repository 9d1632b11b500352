include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/results/asap7/corr_tile/base/1_2_yosys.v"
odb = "build/corr_tile/final.odb"
gds = "build/corr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis"
