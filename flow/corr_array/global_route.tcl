# corr_array global routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/route.tcl
source $flow_dir/corr_array/load.tcl
source $flow_dir/corr_array/balance.tcl

stage_start global_route
set ::clock_tree_built 1
load_top_stage $build_dir/cts.odb $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Set the routing layers and their reserve
# M8 and M9 carry the supplies alone.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
# M4 and M6 carry the spine's long buses and see few cell pins, so they keep a smaller reserve.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer 0.10
}

# Route globally
set congestion_report $build_dir/route_congestion.rpt
global_route_clean route $congestion_report

# Balance the clock trunk again on the global routes
# The trunk's long nets take other layers than the placement estimate assumes, which moved the columns apart
# by tens of picoseconds after routing.
proc refresh_global_routes {} {
  global congestion_report
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_columns route refresh_global_routes
balance_sides route refresh_global_routes
report_port_skew "route: after balance" $port_skew_tolerance
split_slow_leaves route $clock_slew_target series
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Time on the global routes
estimate_parasitics -global_routing
read_sdc $func_sdc
report_slack "route: global route"
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/route_global_paths.rpt

# Repair on the global routes
# The second pass left 162 pins over the slew limit at the slow corner once extracted, so the slew and load
# limits are kept with a margin.
# Hold at the fast corner fell by 35 ps from these estimates to the extracted layout in the second pass. A
# margin of 30 ps here found 9,381 endpoints to repair and had not ended its first round after 12 minutes, so
# the margin is a setting of its own, kept at the clock-tree stage's value for now.
set hold_margin $route_hold_margin
repair_on_global_routes route $congestion_report -slew_margin $route_slew_margin -cap_margin $route_cap_margin
report_slack "route: after repair at global route"
report_port_skew "route: after repair at global route" $port_skew_tolerance
puts [format "route: port registers within %.1f ps of their mean at both corners" [port_skew_spread]]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/route_repaired_paths.rpt

# Stop before detailed routing if setup is still far off after repair
# The crossing from hresetn counts the port's input budget into its bound, so it is judged apart.
set judged_apart {hresetn}
set worst 1e9
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {$start in $judged_apart} {
    puts [format "route: %s to %s slack %.1f ps, judged apart" $start \
      [get_full_name [get_property $path endpoint]] $slack]
  } elseif {$slack < $worst} {
    set worst $slack
  }
}
puts [format "route: slow corner setup WNS %.1f ps without the paths judged apart" $worst]
if {$worst < $route_setup_limit} {
  error [format "setup WNS %.1f ps after repair at global route, paths in %s" $worst \
    $build_dir/route_repaired_paths.rpt]
}

stage_finish $build_dir/route_global.odb
