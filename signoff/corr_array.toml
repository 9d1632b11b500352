include = ["signoff/corr_array.limits.toml", "signoff/corr_array.bumps.toml"]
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

# Fabric reset, released in step with hclk as AMBA requires, within half the fabric period
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports, held by the tester in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional ports keep their budgets during shift
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, the core reset and the test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
