# corr_array floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start floorplan
load_top_stage $build_dir/scan.odb $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_text {box} {
  format "%.3f %.3f to %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Find the tiles
set tiles {}
for {set index 0} {$index < 2 * $tile_columns} {incr index} {
  set inst [$block findInst $tile_instance$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
    error "$tile_instance$index is not a $tile_master in the netlist"
  }
  lappend tiles $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $tiles} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
set master [$db findMaster $tile_master]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
puts [format "floorplan: %s outline %.3f x %.3f um" $tile_master $tile_width $tile_height]

# Size the array
# Columns step by a multiple of the M5 pitch, so every tile's pins stay on the top's M5 tracks.
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set track_pitch 0.048
set column_step [expr {$track_pitch * floor(($tile_width + $channel_target) / $track_pitch)}]
set channel [expr {$column_step - $tile_width}]
if {$channel > $channel_limit || $channel < 0} {
  error [format "channel of %.3f um is outside 0 to %.1f um" $channel $channel_limit]
}
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set spine_rows [expr {int(round($spine_target / $row_height))}]
set spine_height [expr {($tile_rows + $spine_rows) * $row_height - $tile_height}]

# Die and core
# The core is the tile array, and rows are kept only in the spine between the two tile rows. Its west
# edge lies on both the site grid and the M5 track grid, whose common step is 0.432 um.
set array_width [expr {($tile_columns - 1) * $column_step + $tile_width}]
set core_width [expr {$site_width * ceil($array_width / $site_width - 1e-6)}]
set core_height [expr {(2 * $tile_rows + $spine_rows) * $row_height}]
set core_grid 0.432
set core_left [expr {$core_grid * round($die_margin_x / $core_grid)}]
set core_bottom [expr {$row_height * round($die_margin_y / $row_height)}]
set die_width [expr {$track_pitch * ceil(($core_width + 2 * $core_left) / $track_pitch)}]
set die_height [expr {$row_height * ceil(($core_height + 2 * $core_bottom) / $row_height)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] \
    [expr {$core_bottom + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "floorplan: channel %.3f um, spine %.3f um (%d rows)" $channel $spine_height $spine_rows]

# Keep the spine rows
# The array's M5 straps stop at the tiles' grid halo, and a rail beyond them would be fed only along its
# own length, so the rows keep clear of the halo and one row more.
set spine_halo_rows [expr {int(ceil($tile_grid_halo / $row_height)) + 1}]
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set row_bottom [expr {$core_bottom + ($tile_rows + $spine_halo_rows) * $row_height}]
set row_top [expr {$core_bottom + ($tile_rows + $spine_rows - $spine_halo_rows) * $row_height}]
set kept_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $row_bottom - 1e-3 || [um [$box yMax]] > $row_top + 1e-3} {
    odb::dbRow_destroy $row
  } else {
    incr kept_rows
  }
}
puts [format "floorplan: %d rows from %.3f to %.3f um" $kept_rows $row_bottom $row_top]

# Place the tiles
# The upper row faces down onto the spine as drawn, and the lower row is mirrored to face up.
for {set column 0} {$column < $tile_columns} {incr column} {
  set x [expr {$core_left + $column * $column_step}]
  set upper [lindex $tiles $column]
  set lower [lindex $tiles [expr {$column + $tile_columns}]]
  place_macro -macro_name [$upper getName] -location [list $x $spine_top] \
    -orientation $upper_orientation -exact
  place_macro -macro_name [$lower getName] -location [list $x $core_bottom] \
    -orientation $lower_orientation -exact
}
foreach inst $tiles {
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %-8s %-3s at %s" [$inst getName] [$inst getOrient] [box_text [$inst getBBox]]]
}

# Block the channels
foreach row [list [lrange $tiles 0 $tile_columns-1] [lrange $tiles $tile_columns end]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
      [[$east getBBox] xMin] [$west_box yMax]]
    puts [format "floorplan: channel blockage %s" [box_text [$blockage getBBox]]]
  }
}

# Add taps
# The spine rows already keep clear of the tiles, so the rows need no further cut.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Place the ports on the spine's ends
constrain_ports
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Split the tie cells
set tie_library [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_L/H

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Report the spine
set row_area [expr {($row_top - $row_bottom) * $core_width}]
set floorplanned [report_cells "floorplan"]
puts [format "floorplan: spine rows %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $row_area [dict get $floorplanned area] [expr {100 * [dict get $floorplanned area] / $row_area}]]

stage_finish $build_dir/floorplan.odb
