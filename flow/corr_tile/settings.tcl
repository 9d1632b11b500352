# corr_tile implementation settings

set design corr_tile
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_root [file dirname $flow_dir]
set build_dir [file join $project_root build $design]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count 6

# Libraries
set vt_flavors {LVT RVT SLVT}
set cell_libraries {
  asap7sc7p5t_AO_VT_PROCESS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_VT_PROCESS_nldm_220122.lib.gz
  asap7sc7p5t_OA_VT_PROCESS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_VT_PROCESS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_VT_PROCESS_nldm_211120.lib.gz
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set corners {slow SS fast FF}
set synth_odb [file join $build_dir results asap7 $design base 1_synth.odb]

# Constraints
set func_sdc [file join $project_root constraints $design.func.sdc]
set shift_sdc [file join $project_root constraints $design.shift.sdc]

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Scan
set scan_enable_port scan_en
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}

# Outline
set target_utilization 0.56
set utilization_tolerance 0.02
set target_aspect 1.3
set aspect_tolerance 0.1
set core_margin 1.08

# Macros, by instance, with their orientation
# Pins sit on the left edge of every memory, so MY turns them east and R0 keeps them west.
set macro_halo 2.0
set pair_channel 14.0
set bank_macros {u_bank0/u_ram MY u_bank1/u_ram R0}
set sample_macros {u_smp_p0/u_ram MY u_smp_p1/u_ram R0 u_smp_d0/u_ram MY u_smp_d1/u_ram R0}

# Ports
set pin_order_file [file join $flow_dir $design pin_order.txt]
set pin_layer M5
set pin_group_gap 1.0

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Power
set tap_distance 25

# Placement
set place_density 0.65
