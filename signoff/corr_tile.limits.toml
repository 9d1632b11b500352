# corr_tile: one baseline tile, hardened and placed eight times in corr_array

kind = "block"
kit = "asap7"

# planned size 26,000 cells; ceiling at twice that
cells = 52000

[timing]
max_delay_ns = 1.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# tile share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power at full load
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# outline frozen at RTL freeze: 56% starting utilization at an aspect of about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 21500
