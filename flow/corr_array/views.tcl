# corr_array views for the chip

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/views.tcl
source $flow_dir/corr_array/load.tcl

# Add the typical corner
# Only this stage times at TT, so the corner stays out of the settings, which every stage reads.
dict set corners typical TT
dict set tile_libs typical [file join $tile_dir corr_tile_typical.lib]

# Load one corner only
# With several corners loaded, every timing view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [dict create $corner [dict get $corners $corner]]
set tile_libs [dict create $corner [dict get $tile_libs $corner]]
stage_start "views $corner"
set ::clock_tree_built 1
load_top_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

# Choose the views folder
# A run on a layout that it must not write to names a folder of its own.
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir [file normalize $::env(VIEWS_DIR)]
}
file mkdir $views_dir

# Constrain without driving cells
set view_sdc $views_dir/$design.views.sdc
write_view_sdc $func_sdc $view_sdc
read_sdc $view_sdc
puts [format "views: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model and the abstract
set output_loads [output_loads]
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}

# Move the output delays to the load of the constraints
set moved [move_output_tables $lib_file $output_loads]
puts "views: $moved output delay tables moved to the load of the constraints"
