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

# Hang each memory on the nearest leaf of the tree that its clock came from
# A leaf is a buffered net that clocks registers, so the memory shares their arrival.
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
dict for {name root} $memory_clocks {
  set pin [[$block findInst $name] findITerm $memory_clock_pin]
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
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root]
  }
  $pin connect $best
  puts [format "cts: %-16s on %s, %.1f um from its driver" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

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
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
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
