# corr_array clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl
source $flow_dir/corr_array/balance.tcl

stage_start cts
load_top_stage $build_dir/scan_stitch.odb $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Weigh clock wires as M5
# The platform's clock value is about 2.5 times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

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
# The upper half of the register tree's levels is routed at double width and spacing: its long nets moved
# the readout's port registers late by tens of picoseconds from the estimates to the extracted layout.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr $register_tree_ndr

# Rename the tree builder's clock-gate clones, and repair the scan-enable net that they join
# The tree builder clones a clock gate whose sinks lie apart, and names the clone and its output net after the
# originals with a prefix, such as clone_1_u_crossbar/g_tile\[4\].u_sample_gate/u_icg, so that the name holds
# a '/' outside any module. Extraction writes these nets, but reading the parasitics back finds neither the
# clone's pins nor its output net (STA-1648, STA-1650), so in the seventh pass the ECO and final stages timed
# them without wires and read hold +3.6 ps at FF where the sign-off read -16.2 ps behind two such clones. Each
# '/' of such a name becomes '_'. Merging the clones back into their originals instead left each original gate
# driving both branches, 765 ps of slew at its output and setup -28.7 ps after the repair on the global routes.
# The clones' SE pins join the scan-enable net, which case analysis holds in both modes, so that no repair after
# placement measured it, and the sign-off read 408 ps at those pins. Slew and load are therefore repaired once
# more here with the case analysis lifted, as the placement stage does.
proc rename_gate_clones {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} {
      $inst rename [regsub -all {([^\\])/} [$inst getName] {\1_}]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    if {[string match clone* [$net getName]]} {
      $net rename [regsub -all {([^\\])/} [$net getName] {\1_}]
    }
  }
  return $renamed
}
puts "cts: [rename_gate_clones $block] clock-gate clones renamed"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $func_sdc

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
# trunk is laid by hand, as an H-tree along the middle of the spine: a chain of repeaters from a root beside
# the port to the middle of the four columns, where one buffer drives a branch buffer midway between each
# pair of columns, and each of those drives the buffers of its two columns. A column's buffer drives the clk
# pins of both of its tiles. Buffers are named apart from the nets they drive, as Verilog requires. Every tile is then reached through the same buffers and the same wire lengths,
# so that routing moves all columns alike. The first passes gave each column a chain of its own from the
# root; balanced on the estimates, those chains were 58 ps apart after detailed routing.
proc place_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst net_name} {
  global block trunk_nets
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net_name
  return $net
}
if {$tile_columns != 4} {
  error "the trunk is laid as an H-tree over four columns, not $tile_columns"
}
set trunk_nets {}
set trunk_repeater_distance 120.0
lassign [spine_span] spine_low spine_high
set trunk_y [expr {($spine_low + $spine_high) / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pins_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend pins_x [ord::dbu_to_microns [[[[lindex $tiles $column] findITerm $memory_clock_pin] getBBox] xMin]]
}
set branch_x [list [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}] \
  [expr {([lindex $pins_x 2] + [lindex $pins_x 3]) / 2}]]
set centre_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]

# Root and the chain to the middle, whose last buffer is the centre of the H
set trunk_root [place_buffer clk_tiles_root $clock_root_buffer $core_left $trunk_y]
[$trunk_root findITerm A] connect $port_net
set net [drive $trunk_root clk_tiles]
set hops [expr {max(1, int(ceil(($centre_x - $core_left) / $trunk_repeater_distance)))}]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$core_left + $hop * ($centre_x - $core_left) / $hops}]
  if {$hop == $hops} {
    set inst [place_buffer clk_tiles_centre_buffer $clock_root_buffer $x $trunk_y]
    [$inst findITerm A] connect $net
    set net [drive $inst clk_tiles_centre]
  } else {
    set inst [place_buffer clk_tiles_buffer$hop [lindex $clock_buffers end] $x $trunk_y]
    [$inst findITerm A] connect $net
    set net [drive $inst clk_tiles_$hop]
  }
}
puts [format "cts: trunk centre at %.1f um after %d repeaters" $centre_x [expr {$hops - 1}]]
set centre_net $net

# Branches and columns
foreach side {west east} x $branch_x first {0 2} {
  set branch [place_buffer clk_tiles_${side}_buffer $clock_root_buffer $x $trunk_y]
  [$branch findITerm A] connect $centre_net
  set branch_net [drive $branch clk_tiles_$side]
  foreach column [list $first [expr {$first + 1}]] {
    set upper [lindex $tiles $column]
    set lower [lindex $tiles [expr {$column + $tile_columns}]]
    set pin_x [lindex $pins_x $column]
    set inst [place_buffer clk_tiles_c${column}_buffer $clock_root_buffer $pin_x $trunk_y]
    [$inst findITerm A] connect $branch_net
    set net [drive $inst clk_tiles_c$column]
    [$upper findITerm $memory_clock_pin] connect $net
    [$lower findITerm $memory_clock_pin] connect $net
    puts [format "cts: trunk to column %d at %.1f um from the %s branch at %.1f um" $column $pin_x $side $x]
  }
}

# Route the trunk's nets at twice the spacing
# Room on both sides leaves the trunk less coupling to its neighbours, which the estimates before routing do
# not see, and so less to drift after routing. The wires keep the layer's width, since the router could not
# clear the vias and pin connections of wires at twice the width.
create_ndr -name $trunk_rule -spacing $trunk_rule_spacing
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $name
}
puts "cts: [llength $trunk_nets] trunk nets on rule $trunk_rule"
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
report_slack "cts: before balance"

# Balance the columns, then the top against the tiles
mark_port_registers
balance_columns cts {estimate_parasitics -placement}
balance_sides cts {estimate_parasitics -placement}
detailed_placement
read_sdc $func_sdc
estimate_parasitics -placement
if {[split_slow_leaves cts $clock_slew_target beside]} {
  detailed_placement
}

# Hang the late port registers on a branch that reaches their neighbours on time
# In the third pass, the readout's rd_release registers at the spine's east end, which capture from the
# res_ready port, were clocked 74.2 ps after the mean of the port registers at SS once extracted, over the
# specification's 50 ps, and 77.5 ps after it on the estimates here: their leaf buffer stands 50 um from them,
# behind a repeater and ten levels of the tree. Each new leaf is timed on every candidate feed net and kept
# only where it narrows the spread at both corners.
estimate_parasitics -placement
if {[rehang_late_registers cts $rehang_tolerance {estimate_parasitics -placement}]} {
  detailed_placement
  estimate_parasitics -placement
  report_port_skew "cts: after the new leaves" $port_skew_tolerance
}
puts [format "cts: port registers within %.1f ps of their mean at both corners" [port_skew_spread]]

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
report_balance "cts"
report_port_skew "cts" $port_skew_tolerance
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_hold.rpt
puts "cts: worst paths in $build_dir/cts_paths.rpt and $build_dir/cts_hold.rpt"
report_cells "cts"

stage_finish $build_dir/cts.odb
