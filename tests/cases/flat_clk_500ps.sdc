# Functional mode with the core clock at 500 ps

source constraints/corr_array.func.sdc

# Halve the core period
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
