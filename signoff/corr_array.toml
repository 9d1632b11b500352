include = "signoff/corr_array.limits.toml"
design = "designs/corr_array.json"
patience = 4

# The tile's views; the landing checks name those of the placed tile
[vars]
tile_views = "build/corr_tile/views"

[files]
synth = "build/corr_array/results/asap7/corr_array/base/1_2_yosys.v"
odb = "build/corr_array/final.odb"
gds = "build/corr_array/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_array.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "corr_tile"
lef = "$tile_views/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "$tile_views/corr_tile_slow.lib", fast = "$tile_views/corr_tile_fast.lib", typical = "$tile_views/corr_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are inserted after synthesis"
