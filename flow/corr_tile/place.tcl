# corr_tile placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl

stage_start place
load_stage $build_dir/pdn.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Drop the synthesis buffers
remove_buffers

# Buffer the ports
# The scan enable and test mode sit under case analysis, which buffer_ports passes over, so they get their own.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_input
  }
}

# Place the cells globally
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
repair_design

# Repair the scan enable tree
# repair_design passes over nets held by case analysis, so the enable is released for a second pass.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
# The legalizer's mirroring pass is left out: seven runs of the tile's clock-tree stage from one database gave
# two different sets of orientations, four and three, on one thread as on ten, so that a rebuild did not
# repeat the layout.
puts "place: detailed placement"
detailed_placement
check_placement -verbose
global_connect

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "place: slow corner setup WNS %.1f ps, TNS %.1f ps" $worst $total]
set worst [sta::worst_slack -min -corner fast]
set total [sta::total_negative_slack -min -corner fast]
puts [format "place: fast corner hold WNS %.1f ps, TNS %.1f ps, before any hold repair" $worst $total]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
  > $build_dir/place_hold.rpt
puts "place: worst paths in $build_dir/place_paths.rpt"

# Report area
report_design_area
report_cells "place"

stage_finish $build_dir/place.odb

# Picture the placed tile without the power grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png
puts "place: picture in $build_dir/place.png"
