# corr_array scan flops

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start scan
load_top_stage $synth_odb $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Report the synthesized netlist
set synthesized [report_cells "synthesis"]
if {[dict get $synthesized latches]} {
  error "the netlist holds latches, which have no scan twin"
}

# Find the scan enable
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# Swap every flop for its scan twin
# The tiles carry their own scan, and flops with an asynchronous reset are the synchronizers, which stay
# off the chains and keep their cell.
set flops [lmap cell [all_registers -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
set swapped [dict create]
set kept [dict create]
foreach inst $flops {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match DFFASRHQN* $name]} {
    dict incr kept $name
    continue
  }
  set twin_name ""
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}* $name]} {
      set twin_name [string replace $name 0 [expr {[string length $plain] - 1}] $scan]
    }
  }
  if {$twin_name eq "" || [set twin [$db findMaster $twin_name]] eq "NULL"} {
    error "[$inst getName] ($name) has no scan twin"
  }

  set scan_inst [odb::dbInst_create $block $twin "[$inst getName]_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name

  # Enable on scan_en, and SI on the flop's own QN
  # Until the top's chains are stitched, each flop shifts into itself, which needs no tie cell.
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  dict incr swapped $twin_name
}

# Report the swap
dict for {master count} $swapped {
  puts [format "scan: %6d %s" $count $master]
}
dict for {master count} $kept {
  puts [format "scan: %6d %s kept as synchronizer flops" $count $master]
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops replaced by scan flops"
set scanned [report_cells "scan"]
if {[dict get $scanned flops] != [dict get $synthesized flops]} {
  error "flop count changed from [dict get $synthesized flops] to [dict get $scanned flops]"
}

stage_finish $build_dir/scan.odb
