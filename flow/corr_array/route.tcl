# corr_array detailed routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/route.tcl
source $flow_dir/corr_array/load.tcl

stage_start route
set ::clock_tree_built 1
load_top_stage $build_dir/route_global.odb $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route in detail
# A report after each pass shows where the violations stand while the router runs.
puts "route: detailed route"
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
set violations [count_router_violations $build_dir/route_drc.rpt]
puts "route: $violations violations left by the router, listed in $build_dir/route_drc.rpt"

# Check antennas
# The technology has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build_dir/route_antennas.rpt

# Fill every row and connect the supplies
fill_rows

report_cells "route"
stage_finish $build_dir/route.odb
