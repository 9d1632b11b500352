# corr_array placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start place
load_top_stage $build_dir/pdn.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Drop the synthesis buffers
remove_buffers

# Buffer the ports
# The scan enable and test mode sit under case analysis, which buffer_ports passes over, so they get their own.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_input
}

# Fence the spine's units
# A unit's registers and logic go into its span of the spine. The tile port registers of the crossbar and the
# readout's OR-merge of the return bus are left free, so that they can sit beside the tiles they serve.
proc unit_of {name} {
  lindex [split $name /] 0
}
proc merge_cells {} {
  global block tile_instance tile_columns
  set nets {}
  for {set index 0} {$index < 2 * $tile_columns} {incr index} {
    foreach iterm [[$block findInst $tile_instance$index] getITerms] {
      if {[string match rd_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set found [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]
            || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set free_cells [merge_cells]
puts "place: [dict size $free_cells] cells of the return bus merge left free"
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [dict exists $free_cells $name]
      || [string match u_crossbar/g_tile* $name]} {
    continue
  }
  set unit [unit_of $name]
  dict for {region units} $regions {
    if {$unit in $units} {
      dict lappend members $region $inst
      if {![dict exists $areas $region]} {
        dict set areas $region 0.0
      }
      dict set areas $region [expr {[dict get $areas $region] \
        + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
lassign [spine_span] low high
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
dict for {region cells} $members {
  set width [expr {[dict get $areas $region] / $region_utilization / ($high - $low)}]
  set centre [expr {$core_left + [dict get $region_centres $region] * ($core_right - $core_left)}]
  set left [expr {max($core_left + $region_edge_gap, $centre - $width / 2)}]
  set right [expr {min($core_right - $region_edge_gap, $left + $width)}]
  set left [expr {$right - $width}]
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $high]
  set group [odb::dbGroup_create $fence $region]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "place: region %-6s %5d cells, %.1f um2, x from %.1f to %.1f um" $region [llength $cells] \
    [dict get $areas $region] $left $right]
}

# Lift the channel blockages for global placement
# The placer counts every blockage into each fence's fixed area, wherever it lies, and diverges. The channels
# have no rows, so the blockages are only put back for the later stages.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Place globally, then the ports against the cells, then again
puts "place: global placement without ports"
global_placement -skip_io -density $place_density
puts "place: ports"
constrain_ports
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
puts "place: global placement"
# The placer's step bound is kept at 1.04, below its default of 1.05: with the tiles' input-slew limits in their
# views, the default stopped with a divergence after the routability phase (GPL-0307) and 1.04 converged.
global_placement -timing_driven -routability_driven -density $place_density -max_phi_coef 1.04

# Report where each block of the spine landed
proc report_blocks {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set parts [split [$inst getName] /]
    if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups [lindex $parts 0] [ord::dbu_to_microns $x]
  }
  foreach name [lsort [dict keys $groups]] {
    set xs [lsort -real [dict get $groups $name]]
    set count [llength $xs]
    set mean [expr {[tcl::mathop::+ {*}$xs] / $count}]
    puts [format "place: %-18s %5d cells, x from %6.1f to %6.1f um (5%% to 95%%), mean %6.1f um" $name \
      $count [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count * 19 / 20}]] $mean]
  }
}
report_blocks $block
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
}

# Release the fences
# The buffers that repair adds join no fence, and the legalizer cannot move those inside a fence far enough
# out of it. The units stay where global placement put them, so the fences are dropped here.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach fence [$block getRegions] {
  odb::dbRegion_destroy $fence
}

# Repair slew, capacitance and fanout
# The scan enable reaches every scan flop, and repair passes over nets under case analysis, so the case
# analysis is lifted for the repair and the constraints are read again after it.
puts "place: repair design"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $func_sdc

# Legalize
# The legalizer's mirroring pass is left out: seven runs of the tile's clock-tree stage from one database gave
# two different sets of orientations, four and three, on one thread as on ten, so that a rebuild did not
# repeat the layout.
puts "place: detailed placement"
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "place: slow corner WNS %.1f ps, TNS %.1f ps" $worst $total]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
  > $build_dir/place_hold.rpt
puts "place: worst paths in $build_dir/place_paths.rpt"

# Report the long spine paths
# The far column's return bus runs the length of the spine to the east output register, and the samples
# and read requests run the other way to the east column.
set west_column [list ${tile_instance}0 $tile_instance$tile_columns]
set east_column [list $tile_instance[expr {$tile_columns - 1}] $tile_instance[expr {2 * $tile_columns - 1}]]
proc tile_pins {tiles patterns} {
  set names {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend names $tile/$pattern
    }
  }
  get_pins $names
}
set spine_paths [dict create \
  "return bus from the west column" [list -through [tile_pins $west_column rd_data*]] \
  "samples to the east column" [list -to [tile_pins $east_column smp_*]] \
  "read requests to the east column" [list -to [tile_pins $east_column {rd_valid rd_addr*}]] \
  "lane inputs" [list -from [get_ports lane_*]] \
  "readout outputs" [list -to [get_ports -filter "direction == output" res_*]]]
close [open $build_dir/place_spine_paths.rpt w]
dict for {label selection} $spine_paths {
  set path [lindex [find_timing_paths {*}$selection -path_delay max -corner slow] 0]
  if {$path eq ""} {
    error "no timed path for the $label"
  }
  puts [format "place: %-34s slack %7.1f ps from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  report_checks {*}$selection -path_delay max -corner slow -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $build_dir/place_spine_paths.rpt
}
puts "place: spine paths in $build_dir/place_spine_paths.rpt"

# Report the spine
lassign [spine_span] low high
set core [$block getCoreArea]
set row_area [expr {($high - $low) * [ord::dbu_to_microns [$core dx]]}]
set placed [report_cells "place"]
report_blocks $block
puts [format "place: spine %.1f um2 of rows, %.1f um2 of cells, utilization %.1f%%" \
  $row_area [dict get $placed area] [expr {100 * [dict get $placed area] / $row_area}]]
if {[dict get $placed slvt_pct] > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of the cells, over the limit of %d%%" [dict get $placed slvt_pct] $slvt_limit]
}

stage_finish $build_dir/placed.odb

# Draw the placed array and the spine
# The supply nets are hidden, so the cells show through the grid.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1200 {*}$hidden $build_dir/placed.png
set die [$block getDieArea]
set strip [list 0 [expr {$low - 5}] [ord::dbu_to_microns [$die xMax]] [expr {$high + 5}]]
save_image -area $strip -width 2400 {*}$hidden $build_dir/placed_spine.png
puts "place: pictures in $build_dir/placed.png and $build_dir/placed_spine.png"
