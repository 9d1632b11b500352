# corr_array implementation settings

set design corr_array
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_root [file dirname $flow_dir]
set build_dir [file join $project_root build $design]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count 12
# A trial beside other runs may pin a smaller count, which make passes on.
if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

# Libraries
set vt_flavors {LVT RVT SLVT}
set corners {slow SS fast FF}
set synth_odb [file join $build_dir results asap7 $design base 1_synth.odb]

# Tile views, which a run can point elsewhere
set tile_dir [file join $project_root build corr_tile views]
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_dir $::env(TILE_VIEWS)
}
set tile_master corr_tile
set tile_libs [dict create \
  slow [file join $tile_dir corr_tile_slow.lib] \
  fast [file join $tile_dir corr_tile_fast.lib]]

# Constraints
set func_sdc [file join $project_root constraints $design.func.sdc]
set shift_sdc [file join $project_root constraints $design.shift.sdc]

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Scan
set scan_enable_port scan_en
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}

# Array
# Tiles 0 to 3 form the upper row from west to east, and tiles 4 to 7 the lower row below them.
set tile_columns 4
set tile_instance u_tile
set upper_orientation R0
set lower_orientation MX

# Outline
# The channel is aimed below its 10 um limit, so that snapping a tile to the track grid keeps it there.
set channel_limit 10.0
set channel_target 9.6
# The spine is sized for the horizontal wires where the settings, rotator and status buses meet the scheduler.
set spine_target 60.0
set die_margin_x 6.0
set die_margin_y 5.0

# Ports
set west_ports {clk rst_n hclk hresetn lane_* ahb_* scan_* test_mode}
set east_ports {res_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power
set tap_distance 25
# The array's straps keep this far from the tiles, and the spine's rows keep clear of it too.
set tile_grid_halo 2.0
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.35
set slvt_limit 32

# Placement regions
# Each unit is fenced into a span of the spine, sized for its cells at the given utilization. The
# spans are set as fractions of the spine's length, from the west end.
set region_utilization 0.30
set regions {
  west {u_regfile u_deskew u_crossbar u_settings u_status u_core_reset_sync u_fabric_up_sync}
  middle {u_scheduler}
  east {u_readout}
}
set region_centres {west 0.0 middle 0.5 east 1.0}
# The port buffers need a strip of their own at each end of the spine, outside the fences.
set region_edge_gap 4.0

# Scan chains
set clock_chain_first 40
set clock_chain_count 6
set fabric_chain_first 46
set fabric_chain_count 2
set scan_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set memory_clock_pin clk
# The tile trunk's nets are routed under a rule of their own, at this many times the spacing. At twice the
# width as well, every one of the 79 markers that the detailed router left after its sixth pass in the third
# pass lay on a trunk net, at its vias and pins.
set trunk_rule clk_trunk
set register_tree_ndr half
# Register clock pins slower than this at the slow corner get a leaf buffer of their own, in ps. The
# specification's limit is 60 ps at the typical corner. An edge that a buffer drives is about a quarter faster
# there than at SS, but one that a long leaf wire makes is not: on the sixth pass's final layout the clock pin
# of u_crossbar/g_tile[3].u_valid, 68 um of wire from its leaf buffer, stood at 68.8 ps at SS and 63.3 ps at TT
# (a ratio of 0.92), after the estimates of both stages had put it under a target of 70 ps. At 58 ps at SS such
# an edge stays under 53.7 ps at TT, the margin kept before.
set clock_slew_target 58.0
set trunk_rule_spacing {*2}

# Timing repair
set setup_margin 0
set hold_margin 15
# The hold margin of the repair on the global routes, in ps.
set route_hold_margin 15
# Repair of slew and load on the global routes keeps this share of each limit in hand, in percent. With 20%
# of the slew limit in hand, the third pass's extracted layout still had 98 pins over it at SS, and 11 stayed
# over, by up to 11%, after their drivers were swapped for SLVT.
set route_slew_margin 30
set route_cap_margin 10

# Global route
set layer_adjustment 0.20
set route_setup_limit -50

# Layout stream
# The tile's stream comes from its own build when it exists, and the tile is left empty otherwise.
set technology_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set cell_gds [lmap vt {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set tile_gds [file join $project_root build corr_tile final.gds]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set image_width 1200
