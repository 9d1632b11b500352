# corr_array functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Scan held off
# Shift paths are timed in the shift mode, and the functional mode never raises the scan enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is only raised by the tester, so functional timing sees the normal clock gating and reset.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {lane_* ahb_* scan_*}]
set_load 10 [get_ports res_*]

# Derates
# The memories sit inside the tiles, so no lib cell here needs their 10% derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Sample lanes
set_input_delay {*}$core -max 400 [get_ports lane_*]
set_input_delay {*}$core -min 0 [get_ports lane_*]

# Readout port
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# AHB-Lite port
set_input_delay {*}$fabric -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan ports
# Chains 0 to 45 run on clk and chains 46 and 47 on hclk. The tester holds the ports in this mode, so
# they get a nominal 100 ps outside and their paths inside the array stay timed against the full period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 46} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[46] scan_in[47]}]
set fabric_scan_out [get_ports {scan_out[46] scan_out[47]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 100 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 100 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# Resets
# rst_n is asserted asynchronously and reaches the core only through its reset synchronizer, so it is
# bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous assertion of rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# hresetn is an AHB-Lite input, released in step with hclk, and reaches only the fabric's flops, so it takes
# the AHB-Lite budget.
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Crossings
# Every path from hclk to clk ends on a synchronizer or on a bundle that is held while its request is
# synchronized, so one core period bounds its skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The core samples those bundles only after the synchronized request, so they have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Every path from clk to hclk ends on a synchronizer or on a bundle that is held while its request is
# synchronized, so one core period bounds its skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The fabric samples those bundles only after the synchronized request, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
