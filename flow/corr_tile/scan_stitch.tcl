# corr_tile scan chains

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl

stage_start scan_stitch
load_stage $build_dir/place.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Read the core and the row grid
set core [$block getCoreArea]
set core_bottom [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set strip_height [expr {$scan_strip_rows * $row_height}]

# Order the flops by a serpentine over strips of rows
# Strips run from the spine edge upwards, west to east in even strips and back in odd ones.
set flops [standard_registers -edge_triggered]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {($y - $core_bottom) / $strip_height}]
  set along [expr {$strip % 2 ? -$x : $x}]
  lappend keyed [list $strip $along $y [$inst getName] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 \
  [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {lindex $entry 4}]
set flop_count [llength $ordered]
puts "scan_stitch: $flop_count flops in strips of $scan_strip_rows rows"

# Split the order into contiguous chains
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
if {$base + ($extra > 0) > $scan_chain_limit} {
  error "$flop_count flops do not fit in $scan_chains chains of $scan_chain_limit"
}
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Place a port buffer on the spine edge below its pin
proc port_buffer {name master_name bterm} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set pin [lindex [$bterm getBPins] 0]
  set x [[$pin getBBox] xMin]
  set y [[[ord::get_db_block] getCoreArea] yMin]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch each chain from its scan_in buffer through QN to SI, and out through a buffer to scan_out
# The RTL ties every scan_out low, so the tie cell goes and the last flop drives the port. The list
# gives each flop's name as in the netlist's escaped identifier, without the database's backslashes.
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain position instance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  set input_net [$input_port getNet]
  if {[llength [$input_net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set input_buffer [port_buffer "scan_in${chain}_input" $scan_buffer $input_port]
  [$input_buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in${chain}_chain"]
  [$input_buffer findITerm Y] connect $previous

  set position 0
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]] || [llength [$output_net getITerms]] > 1} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell alone"
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [port_buffer "scan_out${chain}_output" $scan_buffer $output_port]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  puts [format "scan_stitch: chain %d has %d flops, from %s to %s" $chain $position \
    [[lindex $chains $chain 0] getName] [[lindex $chains $chain end] getName]]
}
close $listing
puts "scan_stitch: chain order in $build_dir/scan_chains.txt"

# Repair the long chain and port nets
puts "scan_stitch: repair design"
estimate_parasitics -placement
repair_design

# Legalize the new buffers
puts "scan_stitch: detailed placement"
detailed_placement
check_placement -verbose
global_connect

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "scan_stitch: slow corner setup WNS %.1f ps, TNS %.1f ps" $worst $total]
set worst [sta::worst_slack -min -corner fast]
set total [sta::total_negative_slack -min -corner fast]
puts [format "scan_stitch: fast corner hold WNS %.1f ps, TNS %.1f ps, before any hold repair" $worst $total]
report_cells "scan_stitch"

stage_finish $build_dir/scan_stitch.odb
