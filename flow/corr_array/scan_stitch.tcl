# corr_array scan chains

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start scan_stitch
load_top_stage $build_dir/placed.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock
# The synchronizer flops keep their plain cells and stay off the chains.
set domains [dict create]
set owner [dict create]
foreach clock {clk hclk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![string match SDF* $master]} {
      continue
    }
    if {[dict exists $owner [$inst getName]]} {
      error "[$inst getName] is clocked by both [dict get $owner [$inst getName]] and $clock"
    }
    if {![string match SDFH* $master]} {
      error "[$inst getName] ($master) is not a rising-edge scan flop"
    }
    dict set owner [$inst getName] $clock
    lappend flops $inst
  }
  dict set domains $clock $flops
  puts "scan_stitch: [llength $flops] scan flops on $clock"
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
    error "[$inst getName] is a scan flop on neither clock"
  }
}

# Order one domain's flops into chains
# The flops are cut into two strips per chain by height, each holding the same count. A chain runs east
# along its lower strip and back west along its upper one, so it starts and ends at the west ports.
proc order_chains {flops chain_count} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend keyed [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set strips [expr {2 * $chain_count}]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$strip * $total / $strips}]
      set last [expr {($strip + 1) * $total / $strips - 1}]
      set order [lsort -integer -index 1 [lrange $keyed $first $last]]
      if {$strip % 2} {
        set order [lreverse $order]
      }
      lappend members {*}[lmap entry $order {lindex $entry 3}]
    }
    lappend chains $members
  }
  return $chains
}

# Find the buffer that the port stage put on a port, if any
proc port_buffer_of {net outward} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isOutputSignal] == $outward} {
      return $inst
    }
  }
  return ""
}

# Place a new port buffer at the west end of the spine, beside its pin
proc new_port_buffer {name bterm} {
  global block db scan_buffer
  set inst [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [[$block getCoreArea] xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Give the net that carries a scan input into the array
proc chain_head {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in${chain}_port"]
    $port connect $net
  }
  set buffer [port_buffer_of $net 0]
  if {$buffer ne ""} {
    set head [[$buffer findITerm Y] getNet]
    if {$head ne "NULL" && [llength [$head getITerms]] > 1} {
      error "scan_in\[$chain\] already has loads"
    }
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in${chain}_chain"]
      [$buffer findITerm Y] connect $head
    }
    return $head
  }
  if {[llength [$net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [new_port_buffer "scan_in${chain}_input" $port]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "scan_in${chain}_chain"]
  [$buffer findITerm Y] connect $head
  return $head
}

# Drive a scan output from the end of a chain
# The RTL ties the output low, so its tie cell goes, and the port buffer, if there is one, is kept.
proc chain_tail {chain net} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set buffer [port_buffer_of $port_net 1]
  set target $port_net
  if {$buffer ne ""} {
    set target [[$buffer findITerm A] getNet]
  }
  foreach iterm [$target getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} {
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]] || [llength [$target getITerms]] > 2} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $inst
  }
  if {$buffer eq ""} {
    set buffer [new_port_buffer "scan_out${chain}_output" $port]
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $net
}

# Stitch each chain from its scan_in through QN to SI, and out to its scan_out
# The list gives each flop's name as in the netlist, without the database's escapes.
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain position instance"
foreach {clock first count} [list clk $clock_chain_first $clock_chain_count hclk $fabric_chain_first $fabric_chain_count] {
  set chains [order_chains [dict get $domains $clock] $count]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set previous [chain_head $chain]
    set position 0
    foreach inst [lindex $chains $index] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    chain_tail $chain $previous
    puts [format "scan_stitch: chain %d on %s has %d flops, from %s to %s" $chain $clock $position \
      [[lindex $chains $index 0] getName] [[lindex $chains $index end] getName]]
  }
}
close $listing
puts "scan_stitch: chain order in $build_dir/scan_chains.txt"

# Drop the self loops left on flops that no chain took
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is on no chain"
    }
  }
}

# Repair the chain and port nets
puts "scan_stitch: repair design"
estimate_parasitics -placement
repair_design

# Legalize the new buffers
puts "scan_stitch: detailed placement"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "scan_stitch"
report_cells "scan_stitch"

stage_finish $build_dir/scan_stitch.odb
