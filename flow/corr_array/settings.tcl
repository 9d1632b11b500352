# corr_array implementation settings

set design corr_array
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_root [file dirname $flow_dir]
set build_dir [file join $project_root build $design]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count 4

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
set spine_target 40.0
set die_margin_x 6.0
set die_margin_y 5.0
set spine_halo_rows 1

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
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.60
set slvt_limit 32
