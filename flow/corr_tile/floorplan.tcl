# corr_tile floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl

stage_start floorplan
load_stage $build_dir/scan.odb $func_sdc
set block [ord::get_db_block]

# Size the core from the scanned netlist
set counts [report_cells "netlist"]
set content [expr {[dict get $counts area] + [dict get $counts macro_area]}]
set core_area [expr {$content / $target_utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round(sqrt($core_area / $target_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: %.1f um2 of cells and macros, core %.3f x %.3f um" \
  $content $core_width $core_height]

# Lay out the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Read the core edges in microns
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

# Find the memories
set memories [dict create]
foreach {name orient} [concat $bank_macros $sample_macros] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "memory $name is not in the netlist"
  }
  dict set memories $name $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $memories [$inst getName]]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# Measure a memory in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Place the banks in the corners of the spine edge
lassign $bank_macros west_bank west_orient east_bank east_orient
lassign [macro_size [dict get $memories $east_bank]] bank_width bank_height
place_macro -macro_name $west_bank -location [list $left $bottom] -orientation $west_orient
place_macro -macro_name $east_bank -location [list [expr {$right - $bank_width}] $bottom] \
  -orientation $east_orient

# Place the sample memories along the far edge in two facing pairs
# Each pair faces a channel that holds its fill and replay logic. The banks end well below them, so the
# pairs sit flush with the core's side edges, where no short rows are left without a tap.
lassign [macro_size [dict get $memories [lindex $sample_macros 0]]] sample_width sample_height
set pair_width [expr {2 * $sample_width + $pair_channel}]

# Round the sample row down to the M4 pitch
# place_macro rounds a memory's origin to the pitch of its M4 pins, which could lift the row past the core's top edge.
set memory_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set sample_bottom [expr {$memory_pitch * floor(($top - $sample_height) / $memory_pitch)}]
if {$bottom + $bank_height + 2 * $macro_halo > $sample_bottom} {
  error [format "the banks reach the sample memories: %.2f um apart" \
    [expr {$sample_bottom - $bottom - $bank_height}]]
}
set pair_gap [expr {$right - $left - 2 * $pair_width}]
if {$pair_gap < 2 * $macro_halo} {
  error [format "no room for the sample memories: gap of %.2f um" $pair_gap]
}
set x $left
foreach {name orient} $sample_macros {
  place_macro -macro_name $name -location [list $x $sample_bottom] -orientation $orient
  if {$orient eq "MY"} {
    set x [expr {$x + $sample_width + $pair_channel}]
  } else {
    set x [expr {$x + $sample_width + $pair_gap}]
  }
}

# Report the memories
dict for {name inst} $memories {
  set box [$inst getBBox]
  puts [format "floorplan: %-16s %-3s at %8.3f %8.3f to %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "memory $name leaves the core"
  }
}

# Cut rows around the memories and add taps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Index the signal ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^(.*?)(\[(\d+)\])?$} [$bterm getName] -> bus - bit
  dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}

# Read the pin order
set groups {}
set stream [open $pin_order_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set pins {}
  foreach bus [lrange $line 1 end] {
    if {![dict exists $buses $bus]} {
      error "port $bus in the pin order is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend pins [lindex $bit 1]
    }
    dict unset buses $bus
  }
  lappend groups [lindex $line 0] $pins
}
close $stream
if {[dict size $buses]} {
  error "ports missing from the pin order: [dict keys $buses]"
}
set ordered [concat {*}[dict values $groups]]

# Spread the pins between the banks on the pin layer tracks
# Each group starts after a gap, so the top can tell the interfaces apart.
set track_pitch 0.048
set track_offset 0.012
set pin_width 0.024
set pin_length 0.192
set pin_left [expr {$left + $bank_width + $macro_halo}]
set pin_right [expr {$right - $bank_width - $macro_halo}]
set tracks [expr {int(($pin_right - $pin_left) / $track_pitch)}]
set gap_tracks [expr {int(ceil($pin_group_gap / $track_pitch))}]
set gaps [expr {$gap_tracks * ([dict size $groups] - 1)}]
set pin_tracks [expr {($tracks - $gaps) / [llength $ordered]}]
if {$pin_tracks < 2} {
  error "[llength $ordered] pins do not fit on $tracks tracks"
}
set spare [expr {$tracks - $gaps - $pin_tracks * [llength $ordered]}]
set track [expr {int(ceil(($pin_left - $track_offset) / $track_pitch)) + $spare / 2}]
set placed_pins [open $build_dir/$design.pins w]
dict for {group pins} $groups {
  foreach pin $pins {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
    puts $placed_pins [format "%-8s %-24s %s %.3f" $group $pin $pin_layer $x]
    incr track $pin_tracks
  }
  incr track $gap_tracks
}
close $placed_pins
puts [format "floorplan: %d pins at a pitch of %.3f um, listed in %s" \
  [llength $ordered] [expr {$pin_tracks * $track_pitch}] $build_dir/$design.pins]

# Split the tie cells
set tie_library [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_L/H

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Report the outline
set floorplanned [report_cells "floorplan"]
set utilization [expr {([dict get $floorplanned area] + [dict get $floorplanned macro_area]) \
  / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%, aspect %.3f" \
  [expr {100 * $utilization}] [expr {$core_height / $core_width}]]

stage_finish $build_dir/floorplan.odb
