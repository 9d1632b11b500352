# corr_tile functional mode

# Define the core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan off
# Shift paths are timed in the shift mode, and the functional mode never raises the scan enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is raised only for scan testing, so it stays low in functional timing.
set_case_analysis 0 [get_ports test_mode]

# Model the drivers and loads of the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the memories
# The memories have a typical view only, so they carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Budget the tile ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs

# A blanket multicycle path inside the core clock, which the exception count must reject
# This file is a bad input for scripts/exceptions.sh and is not a constraint of the design.
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_clocks clk]
