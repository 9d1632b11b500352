# corr_array post-route ECO: hold repair on the extracted routed layout
#
# Hold at the fast corner fell by about 35 ps from the global-route estimates to the extracted layout, and
# repairing with that much margin at global route is too slow for the whole design, so the last misses are
# repaired here on the extracted parasitics. Threshold swaps come first, since they need no new routing. The
# buffer round after them places new cells and routes the changed nets again; on a copy of the routed tile its
# detailed route took 40 minutes a pass on 3 threads and converged slowly, so it runs only when enabled.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/corr_array/load.tcl
source $flow_dir/corr_array/balance.tcl

# Margins of the repair: hold, setup and the setup guard of a swap in ps, slew and load in percent of each limit
set eco_hold_margin 10
set eco_setup_margin 10
# A hold swap may take a path's setup down to this guard, below the setup repair's margin.
set eco_setup_guard 5
# A swap made in the shift mode needs this much more functional setup slack, in ps.
set eco_shift_allowance 30
set eco_insert_buffers 0
set eco_slew_margin 10
set eco_cap_margin 10
# Port registers clocked later than their mean by more than this on the extracted layout get a new leaf, in ps.
# It stands 5 ps inside the specification's 50 ps, so that only the outliers move: the move comes after the hold
# swaps, and a register clocked earlier loses hold slack on the paths into it.
set eco_rehang_tolerance 45

stage_start eco
set ::clock_tree_built 1
load_top_stage $build_dir/route.odb $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/eco_route.spef
}
set block [ord::get_db_block]

proc report_eco {label} {
  global func_sdc shift_sdc
  report_slack "$label, functional mode"
  puts [format "%s: %d slew and %d load limit misses" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  read_sdc $shift_sdc
  puts [format "%s, shift mode: fast corner hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  read_sdc $func_sdc
}
report_eco "eco: before repair"

# Find the port registers clocked late on the extracted layout
# The global-route stage splits leaves with slow clock pins by a buffer in series, which can put a port register
# 45 ps behind its neighbours. Such registers get a new leaf fed from an on-time neighbour's branch, as at the
# clock tree stage, after the swaps, and their nets are routed with the buffer round's steps.
set late_ports [report_port_skew "eco: clock" $eco_rehang_tolerance]

# Swap the drivers of slow edges and the cells on failing setup paths for their faster twins, then the cells
# on the hold paths for their slower twins, in the functional mode and then in the shift mode
eco_swap_for_slew "eco: functional mode" $eco_hold_margin
eco_swap_for_setup "eco: functional mode" $eco_setup_margin $eco_hold_margin
eco_swap_for_hold "eco: functional mode" $eco_hold_margin $eco_setup_guard 0 $func_sdc
read_sdc $shift_sdc
eco_swap_for_hold "eco: shift mode" $eco_hold_margin $eco_setup_guard $eco_shift_allowance $shift_sdc
read_sdc $func_sdc
report_eco "eco: after the swaps"

if {$eco_insert_buffers || [llength $late_ports]} {
  # Repair with the fillers out of the rows, then legalize the added and resized cells around the others
  remove_fillers
  set snapshot [eco_snapshot]
  global_route -start_incremental
  if {[llength $late_ports]} {
    puts "eco: new leaves for [llength $late_ports] late port registers"
    rehang_late_registers eco $eco_rehang_tolerance
  }
  if {$eco_insert_buffers} {
    puts "eco: repair design"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    puts "eco: repair hold, functional mode"
    repair_timing -hold -hold_margin $eco_hold_margin
    puts "eco: repair hold, shift mode"
    read_sdc $shift_sdc
    repair_timing -hold -hold_margin $eco_hold_margin
    read_sdc $func_sdc
  }
  set locked [eco_lock_unchanged $snapshot]
  detailed_placement
  eco_unlock $locked
  set changed [eco_changed_nets $snapshot]
  set destroyed [eco_destroy_wires $changed]
  puts "eco: [llength $changed] nets changed, wires of $destroyed destroyed"
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  report_eco "eco: after repair, new nets without parasitics"

  # Route the changed nets
  puts "eco: detailed route"
  eco_detailed_route eco $build_dir/eco_drc.rpt
  puts "eco: [count_router_violations $build_dir/eco_drc.rpt] violations left by the router, listed in\
    $build_dir/eco_drc.rpt"

  # Fill the rows again and connect the supplies
  fill_rows
}

report_cells "eco"
stage_finish $build_dir/eco.odb
