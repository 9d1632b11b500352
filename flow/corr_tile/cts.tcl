# corr_tile clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl

stage_start cts
load_stage $build_dir/scan_stitch.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Weigh clock wires as M5 and signal wires as M3
# The platform's clock value is about 2.5 times the resistance of M5, where the tree's trunks run.
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer

# Take the memories off the clock
# The tree builder would give them a macro tree of their own, clocked apart from the registers.
set memory_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    dict set memory_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts: [dict size $memory_clocks] memories taken off the clock"

# Build the tree from the clk port
puts "cts: clock tree synthesis"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a tree net up through its buffers
proc tree_root {net} {
  while {[set driver [driver_of $net]] ne ""
         && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  $net getName
}

# Give each memory a clock buffer of its own, beside its clock pin
# The buffer takes its input from the net that feeds the nearest leaf buffer of the memory's tree, so the
# memory is clocked one buffer after that net, as the leaf's registers are. Hung on the leaf net itself, a
# memory's pin loaded a leaf that also ran to distant registers, and one of them saw a 65 ps clock edge at
# the typical corner.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net $driver [tree_root $net]]
      break
    }
  }
}
puts "cts: [llength $leaves] leaf nets"
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_buffer_width [$memory_buffer_master getWidth]
dict for {name root} $memory_clocks {
  set memory [$block findInst $name]
  set pin [$memory findITerm $memory_clock_pin]
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $root found for $name"
  }
  set feed [[$best findITerm A] getNet]
  set safe [string map {/ _} $name]
  set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_mem_$safe]
  set net [odb::dbNet_create $block clknet_mem_$safe]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # The pins face the logic on one side of the memory, so the buffer stands just outside that edge.
  set outline [$memory getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - $gap - $memory_buffer_width}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-16s on clkbuf_mem_%s from %s, its leaf buffer %.1f um away" $name $safe \
    [$feed getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
report_slack "cts: before repair"
report_clock_arrival "cts: before repair"

# Repair both modes
# Every memory input needs about 50 ps of hold, so the margin is kept modest to leave them room.
repair_both_modes cts -placement

# Legalize
# The legalizer's mirroring pass is left out: seven runs of the tile's clock-tree stage from one database gave
# two different sets of orientations, four and three, on one thread as on ten, so that a rebuild did not
# repeat the layout.
puts "cts: detailed placement"
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_slack "cts"
report_clock_arrival "cts"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_hold.rpt
puts "cts: worst paths in $build_dir/cts_paths.rpt and $build_dir/cts_hold.rpt"
report_cells "cts"

stage_finish $build_dir/cts.odb
