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

# Fabric reset keeps its AHB-Lite budget during shift
[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.0]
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

# Clock-domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.copy_req", "u_regfile.reload_req", "u_regfile.snap_ack", "u_regfile.fabric_alive", "u_settings.copy_ack", "u_settings.core_ready", "u_settings.fetch", "u_settings.reload_ack", "u_status.snap_req", "u_fabric_up_sync.q"]
reason = "request and acknowledge flags of the settings copy, reload and fetch, of the status snapshot and of the fabric's reset state (fabric_alive, and the core's view of it returned to the fabric), each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync", "u_fabric_up_sync.meta", "u_fabric_up_sync.q"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync"]
reason = "the core's synchronized reset clears the fabric's synchronizers of core signals asynchronously, and its release is synchronized there by u_core_up_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.g_tile[*].rate", "u_regfile.staged_phase_load", "u_regfile.g_tile[*].phase", "u_regfile.g_tile[*].passes", "u_regfile.g_tile[*].offset", "u_regfile.g_tile[*].length", "u_regfile.g_tile[*].enable", "u_regfile.g_skip[*].skip_word", "u_regfile.staged_route", "u_regfile.staged_lane_enable", "u_regfile.staged_deskew_window", "u_regfile.staged_clear", "u_regfile.staged_align", "u_settings.route", "u_settings.lane_enable", "u_settings.deskew_window", "u_status.snap_segment", "u_status.snap_pending", "u_status.snap_lost_count", "u_status.snap_lane_lock", "u_status.snap_lane_fault", "u_status.snap_gap_max", "u_settings.tile_rate", "u_settings.tile_phase", "u_settings.tile_passes", "u_settings.tile_offset", "u_settings.tile_length", "u_settings.tile_enable", "u_settings.skip", "u_status.snap_empty_request", "u_status.snap_drop_count", "u_status.snap_clip_count", "u_status.snap_busy", "u_status.snap_aligning"]
reason = "settings and status bundles, held by the sender while its request is synchronized, and loaded by the receiver only after that synchronized request. A fabric reset holds the staged settings until the core's view of fabric_alive, returned to the fabric, shows the reset, and the core takes them only while it sees the fabric up, so the reset never changes them while the core can take them. The core's held settings change only when it takes a copy, which cannot happen while the fabric reloads from them"

# AHB-Lite signals that the register slave does not need
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with an error, so HRESP stays OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every register is a word, so the byte address bits are not decoded, and the slave treats each beat alone, so burst, protection and the SEQ/NONSEQ distinction are ignored"
