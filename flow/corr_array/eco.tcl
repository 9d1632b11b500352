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
# Endpoints below this hold slack after the swaps have the clock cells of their capture register tried, in ps:
# the margin kept at the fast corner.
set eco_leaf_hold_target 5
# At most this many clock cells are tried, since each trial times both modes twice, each at most this many
# cells above its register.
set eco_leaf_trials 20
set eco_leaf_depth 6
set eco_insert_buffers 0
set eco_slew_margin 10
set eco_cap_margin 10
# While the spread of the port registers exceeds the specification's 50 ps after the swaps below, those clocked
# later than their mean by more than this get a new leaf, in ps. It stands 5 ps inside the limit, so that only
# the outliers move: the move comes after the hold swaps, and a register clocked earlier loses hold slack on
# the paths into it.
set eco_rehang_tolerance 45
# Port registers later than this get faster clock buffers, in ps, the clock-tree stage's tolerance for new leaves.
set eco_branch_tolerance 30

# Swap the clock buffers of one side of the port registers' spread
# On the late side, the buffers on the clock paths of port registers more than the tolerance after the mean
# are candidates for their SLVT twins; on the early side, those of port registers before the mean are
# candidates for their RVT twins, which moves the mean later. A candidate must have no port register of the
# other side below it: the search climbs from each register until it meets a buffer that has. Each candidate,
# the highest in the tree first, keeps its footprint, pins and wires, and its swap is kept only if it narrows
# the spread of the port registers about their mean.
proc swap_clock_branches {label side tolerance} {
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin [port_register_clocks] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [$path arrival]]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set chosen [dict create]
  set others [dict create]
  dict for {inst arrival} $arrivals {
    set offset [expr {$arrival - $mean}]
    if {($side eq "late" && $offset > $tolerance) || ($side eq "early" && $offset < 0)} {
      dict set chosen $inst 1
    } else {
      dict set others $inst 1
    }
  }
  if {![dict size $chosen]} {
    return 0
  }

  # Collect the candidates with their height above the registers
  set height [dict create]
  set clean [dict create]
  set buffers [dict create]
  foreach inst [dict keys $chosen] {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 1} {$depth < 64} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {![dict exists $clean $name]} {
        dict set clean $name [expr {![clock_subtree_has $driver $others]}]
      }
      if {![dict get $clean $name]} {
        break
      }
      dict set buffers $name $driver
      if {![dict exists $height $name] || [dict get $height $name] < $depth} {
        dict set height $name $depth
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  # Swap the candidates that narrow the spread
  set spread [port_skew_spread]
  set start $spread
  set swaps 0
  foreach {name depth} [lsort -stride 2 -index 1 -integer -decreasing $height] {
    set driver [dict get $buffers $name]
    set master [[$driver getMaster] getName]
    set twin [expr {$side eq "late" ? [eco_faster_master $master] : [eco_slower_master $master]}]
    if {$twin eq {}} {
      continue
    }
    replace_cell [get_cells $name] $twin
    set trial [port_skew_spread]
    if {$trial < $spread - 0.5} {
      set spread $trial
      if {$side eq "late"} {
        dict set ::eco_faster_cells $name 1
      }
      incr swaps
    } else {
      replace_cell [get_cells $name] $master
    }
  }
  set flavor [expr {$side eq "late" ? "SLVT" : "RVT"}]
  puts [format "%s: %d %s port registers, %d of %d clock buffers above them swapped for their %s twins, spread %.1f to %.1f ps" \
    $label [dict size $chosen] $side $swaps [dict size $buffers] $flavor $start $spread]
  return $swaps
}

# Tell whether a clock buffer's subtree reaches a register of the given set
proc clock_subtree_has {buffer registers} {
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers $inst]} {
        return 1
      }
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return 0
}

# Hang the late port registers on new leaves, and take the leaves back if the spread grows
# A new leaf loads its donor's feed net, which can delay every register below that net. The new nets have no
# parasitics yet, so the spread is judged on the pins alone. The nets that a take-back touches lose their
# detailed wires to the incremental global route, so they are routed again with the changed ones.
set ::eco_touched_nets {}
proc rehang_checked {tolerance} {
  global block
  set before [port_skew_spread]
  set nets [dict create]
  foreach pin [port_register_clocks] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set nets [[$iterm getInst] getName] [[$iterm getNet] getName]
  }
  if {![rehang_late_registers eco $tolerance]} {
    return 0
  }
  set after [port_skew_spread]
  if {$after < $before - 0.5} {
    puts [format "eco: clock: new leaves kept, spread %.1f to %.1f ps" $before $after]
    return 1
  }
  dict for {name net_name} $nets {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[[$iterm getNet] getName] ne $net_name} {
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      lappend ::eco_touched_nets $net_name
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_rehang_eco [$inst getName]]} {
      lappend ::eco_touched_nets [[[$inst findITerm A] getNet] getName]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts [format "eco: clock: new leaves taken back, spread %.1f ps with them against %.1f ps without" $after $before]
  return 0
}

# Give the worst hold slack at the fast corner over both modes, and an endpoint's own over both, leaving the
# functional mode in force
proc eco_hold_state {endpoint} {
  global func_sdc shift_sdc
  read_sdc $shift_sdc
  set worst [sta::worst_slack -min -corner fast]
  set own [eco_endpoint_slack $endpoint]
  read_sdc $func_sdc
  set worst [expr {min($worst, [sta::worst_slack -min -corner fast])}]
  set own [expr {min($own, [eco_endpoint_slack $endpoint])}]
  return [list $worst $own]
}

# Give the clock buffers and clock gates on a register's clock path, from its clock pin upward
# The walk passes a buffer by its input A and a clock gate by its input CLK, and stops at any other cell, at a
# port or after the given number of cells.
proc clock_path_cells {clock_pin depth} {
  set cells {}
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  while {[llength $cells] < $depth && $net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  return $cells
}

# Swap the clock cells of capture registers that still miss hold for their SLVT twins
# On the seventh pass's extracted layout, hold at the fast corner stood 15 to 17 ps below the global route's
# estimate at a few endpoints, such as the capture of cmd_done from u_tile6, whose register sits on a leaf
# buffer that clocks it 98 ps after its feed at FF. Their data paths held only RVT cells, so the data swaps
# could not lengthen them. A faster clock cell clocks every register below it earlier, which gives hold to the
# paths they capture and takes it from the paths they launch, and takes setup from the first. Each endpoint
# below the target in either mode, the worst first, has the cells of its capture clock path tried from the leaf
# buffer upward, up to the depth given, leaving out those on the launch register's clock path, since a cell
# that clocks both ends shifts both alike. On the eighth pass the leaf buffer alone left two endpoints at
# -1.3 ps, captured 82 ps after their launch through a clone of a sample-clock gate behind a loaded leaf
# buffer of the register tree. A swap is kept only if the endpoint's own hold rises, the worst hold of both
# modes stays at the target or at its figure before, whichever is lower, the worst setup at SS stays at the
# guard or above, and the port registers' spread grows by at most half a picosecond and stays within the
# limit; the endpoint's walk ends once it reaches the target. The swap keeps the cell's footprint, pins and
# wires.
proc eco_swap_capture_leaves {label target guard trials depth} {
  global func_sdc shift_sdc port_skew_limit
  set swaps 0
  set refused 0
  set tried [dict create]
  foreach mode_sdc [list $func_sdc $shift_sdc] {
    read_sdc $mode_sdc
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target -group_path_count 1000 \
        -endpoint_path_count 1] {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    }
    read_sdc $func_sdc
    foreach pair $endpoints {
      lassign $pair endpoint startpoint
      set pin [get_pins -quiet $endpoint]
      if {$pin eq {}} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock_pin eq {}} {
        continue
      }
      set launch_cells [dict create]
      set launch_pin [get_pins -quiet $startpoint]
      if {$launch_pin ne {}} {
        set launch_clock [get_pins -quiet [get_full_name [get_cells -of_objects $launch_pin]]/CLK]
        if {$launch_clock ne {}} {
          foreach cell [clock_path_cells $launch_clock 64] {
            dict set launch_cells [$cell getName] 1
          }
        }
      }
      foreach inst [clock_path_cells $clock_pin $depth] {
        if {[dict exists $launch_cells [$inst getName]]} {
          break
        }
        if {[dict exists $tried [$inst getName]] || [dict size $tried] >= $trials} {
          continue
        }
        dict set tried [$inst getName] 1
        set master [[$inst getMaster] getName]
        set twin [eco_faster_master $master]
        if {$twin eq {}} {
          continue
        }
        lassign [eco_hold_state $endpoint] hold_before own_before
        if {$own_before >= $target} {
          break
        }
        set spread_before [port_skew_spread]
        set setup_floor [expr {min($guard, [sta::worst_slack -max -corner slow])}]
        set cell [get_cells [$inst getName]]
        replace_cell $cell $twin
        lassign [eco_hold_state $endpoint] hold_after own_after
        set setup_after [sta::worst_slack -max -corner slow]
        set spread_after [port_skew_spread]
        puts [format "%s: %s for %s at %s: own hold %.1f to %.1f ps, worst %.1f to %.1f ps, setup %.1f ps,\
          spread %.1f to %.1f ps" $label [$inst getName] $twin $endpoint $own_before $own_after $hold_before \
          $hold_after $setup_after $spread_before $spread_after]
        if {$own_after <= $own_before || $hold_after < min($hold_before, $target) || $setup_after < $setup_floor
            || $spread_after > $spread_before + 0.5 || $spread_after > $port_skew_limit} {
          replace_cell $cell $master
          incr refused
          continue
        }
        incr swaps
      }
    }
  }
  read_sdc $func_sdc
  puts "$label: $swaps clock cells swapped for their SLVT twins, $refused refused"
  return $swaps
}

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

# Narrow the spread of the port registers' clock arrival
# A branch can end up behind its neighbours, for example where the clock-tree stage's new leaves load a long
# feed net. The buffers that clock only late port registers are swapped for their SLVT twins, and those that
# clock only early ones for their RVT twins, which needs no new routing.
report_port_skew "eco: clock" $eco_branch_tolerance
for {set round 1} {$round <= 3} {incr round} {
  set swaps [swap_clock_branches "eco: clock, round $round" late $eco_branch_tolerance]
  incr swaps [swap_clock_branches "eco: clock, round $round" early $eco_branch_tolerance]
  if {!$swaps} {
    break
  }
}

# Find the port registers still clocked late
# The global-route stage splits leaves with slow clock pins by a buffer in series, which can put a port register
# 45 ps behind its neighbours. Such registers get a new leaf fed from an on-time neighbour's branch, as at the
# clock tree stage, after the swaps, and their nets are routed with the buffer round's steps.
set late_ports {}
if {[port_skew_spread] > $port_skew_limit} {
  set late_ports [report_port_skew "eco: clock" $eco_rehang_tolerance]
}

# Swap the drivers of slow edges and the cells on failing setup paths for their faster twins, then the cells
# on the hold paths for their slower twins, in the functional mode and then in the shift mode
eco_swap_for_slew "eco: functional mode" $eco_hold_margin
eco_swap_for_setup "eco: functional mode" $eco_setup_margin $eco_hold_margin
eco_swap_for_hold "eco: functional mode" $eco_hold_margin $eco_setup_guard 0 $func_sdc
read_sdc $shift_sdc
eco_swap_for_hold "eco: shift mode" $eco_hold_margin $eco_setup_guard $eco_shift_allowance $shift_sdc
read_sdc $func_sdc
eco_swap_capture_leaves "eco: capture clocks" $eco_leaf_hold_target $eco_setup_guard $eco_leaf_trials \
  $eco_leaf_depth
report_eco "eco: after the swaps"

if {$eco_insert_buffers || [llength $late_ports]} {
  # Repair with the fillers out of the rows, then legalize the added and resized cells around the others
  remove_fillers
  set snapshot [eco_snapshot]
  global_route -start_incremental
  if {[llength $late_ports]} {
    puts "eco: new leaves for [llength $late_ports] late port registers"
    rehang_checked $eco_rehang_tolerance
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
  set changed [lsort -unique [concat [eco_changed_nets $snapshot] $::eco_touched_nets]]
  set destroyed [eco_destroy_wires $changed]
  puts "eco: [llength $changed] nets changed, wires of $destroyed destroyed"
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  report_eco "eco: after repair, new nets without parasitics"

  # Route the changed nets
  if {[llength $changed]} {
    puts "eco: detailed route"
    eco_detailed_route eco $build_dir/eco_drc.rpt
    puts "eco: [count_router_violations $build_dir/eco_drc.rpt] violations left by the router, listed in\
      $build_dir/eco_drc.rpt"
  }

  # Fill the rows again and connect the supplies
  fill_rows
}

report_cells "eco"
stage_finish $build_dir/eco.odb
