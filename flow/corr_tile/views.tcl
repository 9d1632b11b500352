# corr_tile views for the top

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/views.tcl

# Input transition budget of the ports, in ps
# Every data and test input of the tile may see up to this slew, in all eight copies. The views carry it as
# each input's max_transition, and their setup and hold at the inputs are tables over the input slew at these
# points, the last of which is the budget. Only this stage reads it, so it stands here and not in the settings,
# which every stage reads.
set input_slew_budget 120
set input_slew_points {5 30 60 90 120}

# Clock edge at the tile's clock pin, in ps
# A timing model has no table over the slew of its clock, so the models are written with the edge that the
# array's clock tree gives the tiles' clock pins, 45 to 52 ps at SS, 38 to 41 ps at TT and 34 to 36 ps at FF on
# the final layout of the fifth pass. Written with an ideal edge, every arc of the models came about 12 ps early
# at SS. The insertion delays are still read with an ideal edge.
set clock_pin_slews {slow 50 typical 40 fast 35}

# Load one corner only
# With several corners loaded, every timing view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [dict create $corner [dict get $view_corners $corner]]
stage_start "views $corner"

# Choose the source database
# The landing checks write views from the placed tile, with estimated parasitics, so that the top can be synthesized without a routed tile.
set source_stage final
if {[info exists ::env(VIEW_SOURCE)]} {
  set source_stage $::env(VIEW_SOURCE)
}
set views_dir $build_dir/views
if {$source_stage ne "final"} {
  set views_dir $build_dir/views_$source_stage
}
file mkdir $views_dir
set ::clock_tree_built [expr {$source_stage eq "final"}]
load_libraries
read_db $build_dir/$source_stage.odb
source $platform_dir/setRC.tcl
if {$source_stage eq "final"} {
  read_spef $build_dir/final.spef
  puts "views: parasitics from $build_dir/final.spef"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from $source_stage.odb"
}

# Constrain without driving cells
set view_sdc $views_dir/$design.views.sdc
write_view_sdc $func_sdc $view_sdc
read_sdc $view_sdc

# Report the slack at this corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]

# Record the clock insertion delay
# A placed tile has no clock tree yet, so its views carry an ideal clock and no insertion file.
if {$source_stage eq "final"} {
  # The arrival is taken midway between early and late, as the port budgets take it.
  set arrivals {}
  foreach inst [port_registers] {
    lassign [clock_arrival [$inst getName]/CLK] early late
    lappend arrivals [expr {($early + $late) / 2}]
  }
  set count [llength $arrivals]
  set mean_ports [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set mean_all [mean_clock_arrival clk]
  set insertion_file $views_dir/insertion.txt
  if {$corner eq [lindex $view_corners 0]} {
    set stream [open $insertion_file w]
    puts $stream "# clk insertion delay of $design in ps, from $source_stage.odb"
    puts $stream [format "# %-8s %12s %10s %10s %10s" corner all_registers port_mean port_min port_max]
  } else {
    set stream [open $insertion_file a]
  }
  puts $stream [format "%-10s %12.1f %10.1f %10.1f %10.1f" $corner $mean_all $mean_ports \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $stream
  puts [format "views: %s corner insertion %.1f ps over all registers, %.1f ps at %d port registers" \
    $corner $mean_all $mean_ports $count]
} else {
  puts "views: $corner corner written from $source_stage.odb"
}

# Write the timing model at each input slew
# The model is written after the arrivals are read, because writing it clears the timing graph. Each point is
# timed with every input but the clock at that slew, and the slack printed is the tile's own at that slew.
set output_loads [output_loads]
set_input_transition [dict get $clock_pin_slews $corner] [get_ports clk]

# Earliest clock-to-output for the fast view
# The top checks hold with the fast view, and a model holds the latest arrival of each output: on the eighth
# pass's layout the fast view's cmd_done came 7.4 ps after the tile's earliest arrival without derate, and flat
# timing found that path at -0.2 ps of hold where the top read +8.1 ps. The fast view's clock-to-output tables
# are therefore lowered to the earliest arrival, read here at the model's clock edge and output load. Setup at the
# fast corner then reads the tile's outputs early, which the slow view, the one that sets the period, does not.
set early_shifts [dict create]
if {$corner eq "fast"} {
  set early_shifts [output_early_shifts $view_sdc]
  set worst 0.0
  dict for {key shift} $early_shifts {
    set worst [expr {min($worst, $shift)}]
  }
  puts [format "views: %s corner earliest clock-to-output read for %d output edges, down to %.1f ps from the latest" \
    $corner [dict size $early_shifts] $worst]
}
set slew_dir $views_dir/slew_points
file mkdir $slew_dir
set data_inputs [all_inputs -no_clocks]
set point_files {}
foreach slew $input_slew_points {
  set_input_transition $slew $data_inputs
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "views: %s corner at %s ps input slew: setup WNS %.1f ps, hold WNS %.1f ps" $corner $slew $setup $hold]
  set point_file $slew_dir/${design}_${corner}_$slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $point_file
  lappend point_files $point_file
}
set view_file $views_dir/${design}_$corner.lib
lassign [merge_slew_views $point_files $input_slew_points $input_slew_budget $view_file] limited converted
puts "views: wrote $view_file, $limited inputs limited to $input_slew_budget ps, $converted constraints over input slew"

# Move the output delays to the load of the constraints
set moved [move_output_tables $view_file $output_loads]
puts "views: $moved output delay tables moved to the load of the constraints"
if {[dict size $early_shifts] > 0} {
  set lowered [lower_output_tables $view_file $early_shifts]
  puts "views: $lowered clock-to-output tables lowered to the earliest arrival"
}

# Write the abstract once
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
