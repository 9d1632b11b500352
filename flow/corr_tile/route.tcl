# corr_tile routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/route.tcl

stage_start route
set ::clock_tree_built 1
load_stage $build_dir/cts.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Set the routing layers and their reserve
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# Route globally
set congestion_report $build_dir/route_congestion.rpt
global_route_clean route $congestion_report

# Time on the global routes
estimate_parasitics -global_routing
read_sdc $func_sdc
report_slack "route: global route"

# Stop before detailed routing if setup is far off
set worst [sta::worst_slack -max -corner slow]
if {$worst < -50} {
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/route_paths.rpt
  write_db $build_dir/route_global.odb
  error [format "setup WNS %.1f ps at global route, paths in %s" $worst $build_dir/route_paths.rpt]
}

# Repair on the global routes
repair_on_global_routes route $congestion_report
report_slack "route: after repair at global route"

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter 64 -verbose 1
set violations [count_router_violations $build_dir/route_drc.rpt]
puts "route: $violations violations left by the router, listed in $build_dir/route_drc.rpt"

# Check antennas
# The technology has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build_dir/route_antennas.rpt

# Fill every row and connect the supplies
filler_placement $filler_cells
check_placement -verbose
global_connect

report_cells "route"
stage_finish $build_dir/route.odb
