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

# Tile port budget, 0.55 ns outside the tile, the same for all eight copies
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The tile's own ports, which the array drives only in part
[[extra_bench]]
top = "corr_tile_tb"
files = ["model/corr_model_pkg.sv", "tb/corr_tile_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=ports"]
