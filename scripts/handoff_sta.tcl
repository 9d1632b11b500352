# Hand-off timing read-back

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set report_dir $::env(HANDOFF_REPORTS)
set root [file normalize [file join [file dirname [info script]] ..]]

# Print a progress line
proc step {text} {
  global level corner mode
  puts "sta: $level $corner $mode: $text"
}

# Stop on a file that is not there
proc need {file} {
  if {![file exists $file]} {
    error "missing file $file"
  }
  return $file
}

# Map the kit's message suppressions onto OpenSTA
proc suppress_message {tool id} {
  suppress_msg $id
}

# Read the libraries that a consumer of this level reads
# The tile is timed on the kit's cells and memories, the array on the cells and the tile's view, and the chip
# on the cells and the array's view.
switch $level {
  tile {
    source $root/flow/corr_tile/settings.tcl
    source $flow_dir/common/session.tcl
    set corners [dict create $corner [dict get $view_corners $corner]]
    load_libraries
    set top corr_tile
    set sdc $handoff_dir/corr_tile/corr_tile.$mode.sdc
  }
  array {
    source $root/flow/corr_array/settings.tcl
    source $flow_dir/corr_array/load.tcl
    set corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
    set tile_libs [dict create $corner [need $handoff_dir/corr_tile/corr_tile_$corner.lib]]
    step "reading the kit's [dict get $corners $corner] cells and [dict get $tile_libs $corner]"
    load_top_libraries
    set top corr_array
    set sdc $handoff_dir/corr_array/corr_array.$mode.sdc
  }
  chip {
    source $root/flow/corr_tile/settings.tcl
    source $flow_dir/common/session.tcl
    set corners [dict create $corner [dict get $view_corners $corner]]
    set macro_masters {}
    load_libraries
    set library [need $handoff_dir/corr_array/corr_array_$corner.lib]
    step "reading $library"
    read_liberty $library
    set top corr_array_chip
    set sdc $handoff_dir/corr_array/corr_array.$mode.sdc
  }
  default {
    error "unknown level $level"
  }
}

# Link the netlist
step "reading [need $netlist]"
read_verilog $netlist
link_design $top
set instances [llength [get_cells -hierarchical *]]
step "linked $top, $instances instances"

# Annotate the routed levels
# The chip level has no wires of its own, so its clock stays ideal.
if {$level ne "chip"} {
  set spef [need $handoff_dir/$top/final.spef]
  step "reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
}

# Read the mode's constraints
step "reading [need $sdc]"
read_sdc $sdc

# Report the worst paths of both checks
file mkdir $report_dir
set report $report_dir/$level.$corner.$mode.rpt
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $report
set sections 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $line]} {
    incr sections
  }
}
close $stream
if {$sections < 2} {
  error "$report holds $sections timed paths, expected a setup and a hold path at least"
}
step [format "%d paths in %s, setup WNS %.1f ps, hold WNS %.1f ps" $sections $report \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
