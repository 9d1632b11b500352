# corr_array: eight corr_tile partitions around the spine logic

kind = "block"
kit = "asap7"

# planned size of the top's own logic 15,000 cells; ceiling at twice that
cells = 30000

[timing]
max_delay_ns = 1.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.050]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# sub-band streams from the adjacent filterbank
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite fabric reset, released in step with hclk: the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# readout port, to the packetizer across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports during shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# array share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# largest idle gap between passes; 62 cycles keeps up with 0.98/R samples a cycle
[[goal]]
figure = "bench_max_pass_gap_cycles"
max = 62

# readout latency from request to output register, without backpressure
[[goal]]
figure = "bench_max_readout_latency_cycles"
max = 8

# the same latency for every tile
[[goal]]
figure = "bench_max_readout_latency_spread_cycles"
max = 0

# outline frozen at RTL freeze: eight tiles, channels of at most 10 um and the spine
[[goal]]
figure = "die_area_um2"
max = 225000
