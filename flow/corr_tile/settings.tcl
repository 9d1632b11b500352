# corr_tile implementation settings

set design corr_tile
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_root [file dirname $flow_dir]
set build_dir [file join $project_root build $design]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count 10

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
set view_corners {slow SS fast FF typical TT}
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
# The aspect is the core's height over its width, so the short side lies on the spine edge.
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
set layer_adjustment 0.25

# Power
set tap_distance 25

# Placement
set place_density 0.65

# Scan chains
set scan_chains 10
set scan_chain_limit 800
set scan_strip_rows 12
set scan_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_wire_layer M5
set signal_wire_layer M3
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set memory_clock_pin clk
set memory_clock_buffer BUFx12_ASAP7_75t_L

# Timing repair
set setup_margin 0
set hold_margin 15

# Fill
# Each threshold flavor has its own implant, so every gap is filled with a cell of its neighbours' flavor.
set filler_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Layout streams and views
# The kit ships no layout for the memories, so their cells stay empty in the stream.
set technology_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap master $macro_masters {file join $platform_dir lef $master.lef}]
set cell_gds [lmap vt {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set empty_cells {fakeram.*}
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set image_width 800

