name,figure,value
corr_array,bench_cycles,30051
corr_array,bench_pass_gap_cycles,10
corr_array,bench_readout_latency_cycles,6
corr_array,bench_readout_latency_spread_cycles,0
corr_array,cell_area_um2,7432.32
corr_array,core_area_um2,214001
corr_array,die_area_um2,224476
corr_array,excepted_endpoints,9230
corr_array,exceptions,15
corr_array,hold_slack_ns,0.005065
corr_array,max_delays_ns,1
corr_array,period_ns,1
corr_array,power_mw,309.489
corr_array,setup_slack_ns,0.011433
corr_array,synth_cells,37377
corr_array,timed_endpoints,36917
corr_array,wire_length_um,829302
corr_tile,bench_cycles,30051
corr_tile,bench_pass_gap_cycles,10
corr_tile,bench_readout_latency_cycles,6
corr_tile,bench_readout_latency_spread_cycles,0
corr_tile,cell_area_um2,6727.55
corr_tile,core_area_um2,20847.1
corr_tile,die_area_um2,21480.9
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.006761
corr_tile,period_ns,1
corr_tile,power_mw,37.5017
corr_tile,setup_slack_ns,0.131763
corr_tile,synth_cells,44308
corr_tile,timed_endpoints,26870
corr_tile,wire_length_um,207953
