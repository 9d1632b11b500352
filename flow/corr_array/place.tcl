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

# Place globally, then the ports against the cells, then again
puts "place: global placement without ports"
global_placement -skip_io -density $place_density
puts "place: ports"
constrain_ports
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density

# Report where each block of the spine landed
# Flat synthesis keeps the block's name only on its registers, so those stand for the block.
proc report_blocks {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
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

# Repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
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
