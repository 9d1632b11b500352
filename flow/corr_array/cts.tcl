# corr_array clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start cts
load_top_stage $build_dir/scan_stitch.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Weigh clock wires as M5
# The platform's clock value is about 2.5 times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# Read the tile's insertion delay to its port registers
# The mean over the tile's port registers is what the top's port registers are balanced against.
set insertion_file [file join $tile_dir insertion.txt]
set tile_insertion [dict create]
if {![file exists $insertion_file]} {
  error "tile insertion delays $insertion_file are missing"
}
set stream [open $insertion_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(slow|fast|typical)\s+\S+\s+(\S+)} $line -> corner port_mean]} {
    dict set tile_insertion $corner $port_mean
  }
}
close $stream
foreach corner {slow fast} {
  if {![dict exists $tile_insertion $corner]} {
    error "$insertion_file gives no $corner insertion"
  }
  puts [format "cts: tile port registers %.1f ps after the tile's clk pin at the %s corner" \
    [dict get $tile_insertion $corner] $corner]
}

# Take the tiles off the clock
# The tree builder puts the tiles on one tree with the clock gates, and clocked their pins later than the
# top's registers. The tiles get a trunk of their own instead, which is balanced by hand.
set db [ord::get_db]
set tiles {}
for {set index 0} {$index < 2 * $tile_columns} {incr index} {
  set inst [$block findInst $tile_instance$index]
  [$inst findITerm $memory_clock_pin] disconnect
  lappend tiles $inst
}

# Build both trees from their ports
puts "cts: clock tree synthesis"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Find the buffer that the tree builder hung on the clk port
set port_net [[$block findBTerm clk] getNet]
set register_root ""
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set register_root [$iterm getInst]
  }
}
if {$register_root eq "" || [llength [$port_net getITerms]] != 1} {
  error "the clk port does not drive exactly one tree buffer"
}

# Build the tile trunk from the clk port
# A second run of the tree builder on the trunk alone stops in its characterization (CTS-0065), so the
# trunk is laid by hand. Each column gets a chain of repeaters along the middle of the spine from a root
# beside the port, ending in a buffer that drives the clk pins of both of its tiles.
proc place_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst net_name} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
set trunk_repeater_distance 120.0
lassign [spine_span] spine_low spine_high
set trunk_y [expr {($spine_low + $spine_high) / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set trunk_root [place_buffer clk_tiles_root $clock_root_buffer $core_left $trunk_y]
[$trunk_root findITerm A] connect $port_net
set trunk_net [drive $trunk_root clk_tiles]
set column_buffers {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set upper [lindex $tiles $column]
  set lower [lindex $tiles [expr {$column + $tile_columns}]]
  set pin_x [ord::dbu_to_microns [[[$upper findITerm $memory_clock_pin] getBBox] xMin]]
  set hops [expr {max(1, int(ceil(($pin_x - $core_left) / $trunk_repeater_distance)))}]
  set net $trunk_net
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$core_left + $hop * ($pin_x - $core_left) / $hops}]
    set master [expr {$hop == $hops ? $clock_root_buffer : [lindex $clock_buffers end]}]
    set inst [place_buffer clk_tiles_c${column}_buffer$hop $master $x $trunk_y]
    [$inst findITerm A] connect $net
    set net [drive $inst clk_tiles_c${column}_$hop]
  }
  [$upper findITerm $memory_clock_pin] connect $net
  [$lower findITerm $memory_clock_pin] connect $net
  lappend column_buffers $inst
  puts [format "cts: trunk to column %d at %.1f um in %d repeaters" $column $pin_x $hops]
}
detailed_placement

# Give the mean early and late arrival of the rising clock at a set of pins
# With both corners loaded, the early arrival is the fast corner's and the late one the slow corner's.
proc mean_arrival {pins} {
  sta::worst_slack -max
  sta::worst_slack -min
  set early 0.0
  set late 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set first [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set last [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$first eq "NULL" || $last eq "NULL"} {
      continue
    }
    set early [expr {$early + [sta::time_sta_ui [$first arrival]]}]
    set late [expr {$late + [sta::time_sta_ui [$last arrival]]}]
    incr count
  }
  if {!$count} {
    error "no clock arrival at [llength $pins] pins"
  }
  list [expr {$early / $count}] [expr {$late / $count}] $count
}

# Find the clock pins of the registers behind the clk ports and of the tiles
# The registers are matched by their database names, since the timing names of the kept hierarchy differ.
proc port_register_clocks {} {
  set core [dict create]
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    dict set core [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set pins {}
  foreach inst [port_registers] {
    if {[dict exists $core [$inst getName]]} {
      lappend pins [[dict get $core [$inst getName]] find_pin CLK]
    }
  }
  return $pins
}
proc tile_clock_pins {} {
  global tile_instance tile_columns
  set pins {}
  for {set index 0} {$index < 2 * $tile_columns} {incr index} {
    lappend pins [get_pins $tile_instance$index/clk]
  }
  return $pins
}

# Report the balance of the top's port registers against the tiles' port registers
proc report_balance {label} {
  global tile_insertion
  set tile_pins [tile_clock_pins]
  foreach pin $tile_pins {
    lassign [mean_arrival [list $pin]] early late
    puts [format "%s: clk at %-14s early %.1f ps, late %.1f ps" $label [get_full_name $pin] $early $late]
  }
  lassign [mean_arrival [port_register_clocks]] top_early top_late count
  lassign [mean_arrival $tile_pins] tile_early tile_late
  set fast [dict get $tile_insertion fast]
  set slow [dict get $tile_insertion slow]
  puts [format "%s: %d top port registers early %.1f ps, late %.1f ps" $label $count $top_early $top_late]
  puts [format "%s: tile port registers early %.1f + %.1f ps, late %.1f + %.1f ps" $label \
    $tile_early $fast $tile_late $slow]
  set offsets [list [expr {$top_early - $tile_early - $fast}] [expr {$top_late - $tile_late - $slow}]]
  puts [format "%s: top minus tile port registers %.1f ps early, %.1f ps late" $label {*}$offsets]
  foreach corner {slow fast} {
    puts [format "%s: mean clk arrival over the top's registers at the %s corner %.1f ps" \
      $label $corner [mean_clock_arrival clk $corner]]
  }
  return $offsets
}

# Time the ports from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
report_slack "cts: before balance"

# Balance the top's port registers against the tiles' port registers
# Delay buffers go in front of the root of whichever side is early, one at a time, until the late offset
# is within a buffer's delay. The late offset is the one the setup budgets see at the slow corner.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 40
set clock_balance_tolerance 10.0
proc delay_root {root name count} {
  global clock_delay_buffer
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$root getName]/A] \
      -buffer_name ${name}_$index
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
  }
  return $root
}

# Guess how many delay buffers make up a gap, from the delay that one buffer added last time
set buffer_delay 25.0
proc buffers_for {gap} {
  global buffer_delay
  set delay [expr {min(60.0, max(5.0, $buffer_delay))}]
  expr {max(1, int(round($gap / $delay)))}
}

# Even out the columns first
# The columns nearer the port are delayed until their tiles' pins see the late arrival of the farthest one.
set column_heads $column_buffers
set added [lrepeat $tile_columns 0]
set previous {}
for {set step 0} {$step < $clock_delay_limit} {incr step} {
  estimate_parasitics -placement
  set lates {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    lassign [mean_arrival [list [get_pins $tile_instance$column/$memory_clock_pin]]] early late
    lappend lates $late
  }
  foreach late $lates before $previous count $added {
    if {$before ne "" && $count > 0} {
      set buffer_delay [expr {($late - $before) / $count}]
    }
  }
  set latest [tcl::mathfunc::max {*}$lates]
  puts "cts: column step $step, late arrival [lmap late $lates {format %.1f $late}] ps"
  set added {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    set gap [expr {$latest - [lindex $lates $column]}]
    if {$gap > $clock_balance_tolerance} {
      set count [buffers_for $gap]
      lset column_heads $column [delay_root [lindex $column_heads $column] clk_tiles_c${column}_delay$step $count]
      lappend added $count
    } else {
      lappend added 0
    }
  }
  if {[tcl::mathop::+ {*}$added] == 0} {
    break
  }
  set previous $lates
}

# Then balance the top against the tiles
set register_head $register_root
set trunk_head $trunk_root
set previous ""
for {set step 0} {$step < $clock_delay_limit} {incr step} {
  estimate_parasitics -placement
  lassign [report_balance "cts: balance step $step"] early late
  if {$previous ne ""} {
    set buffer_delay [expr {abs($late - $previous) / $count}]
  }
  # Stop once a further buffer would overshoot by more than it corrects, or the two sides alternate for ever.
  if {abs($late) <= max($clock_balance_tolerance, $buffer_delay / 2)} {
    break
  }
  set count [buffers_for [expr {abs($late)}]]
  if {$late < 0} {
    set register_head [delay_root $register_head clk_regs_delay$step $count]
  } else {
    set trunk_head [delay_root $trunk_head clk_tiles_delay$step $count]
  }
  set previous $late
}
if {$step == $clock_delay_limit} {
  error "the trees are still $late ps apart after $step delay buffers"
}
detailed_placement
read_sdc $func_sdc

# Repair both modes
estimate_parasitics -placement
report_slack "cts: after balance"
# The chains cross between gated branches of the tree, so hold repair needs more buffers than the resizer's
# default share of the design allows.
set hold_buffer_percent 60
puts "cts: repair setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "cts: repair hold, functional mode"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: repair hold, shift mode"
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts [format "cts: shift mode fast corner hold WNS %.1f ps" [sta::worst_slack -min -corner fast]]
read_sdc $func_sdc

# Legalize
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_slack "cts"
report_balance "cts"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_hold.rpt
puts "cts: worst paths in $build_dir/cts_paths.rpt and $build_dir/cts_hold.rpt"
report_cells "cts"

stage_finish $build_dir/cts.odb
