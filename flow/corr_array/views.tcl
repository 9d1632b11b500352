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

# Note the load of every output
set output_loads [dict create]
foreach port [all_outputs] {
  dict set output_loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

# Write the timing model and the abstract
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}

# Read a table at a load, straight beyond its ends as OpenSTA reads it
proc table_value {index values load} {
  set low 0
  while {$low < [llength $index] - 2 && [lindex $index $low+1] <= $load} {
    incr low
  }
  lassign [lrange $index $low $low+1] low_load high_load
  lassign [lrange $values $low $low+1] low_value high_value
  expr {$low_value + ($load - $low_load) / ($high_load - $low_load) * ($high_value - $low_value)}
}

# Move the output delays to the load of the constraints
# The model writer times each output at that load and puts the arrival on the port's own net load, which is the
# pin's capacitance in the model. The next level adds its load to the pin's capacitance, so the load would count
# twice. Each delay table is therefore lowered by its own rise over the load, which puts the timed arrival at the
# pin's capacitance plus the load. Writing without the loads instead would leave out the delay that the load adds
# on a long port net's resistance, because a table's slope comes from the driving cell alone.
set stream [open $lib_file]
set lines [split [string trimright [read $stream]] \n]
close $stream
set pin ""
set table ""
set moved 0
set stream [open $lib_file w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance : ([-+.0-9eE]+);} $line -> pin_load]} {
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
    set index [split [string map {" " ""} $text] ,]
  } elseif {[dict exists $output_loads $pin] && [regexp {^\s*index_2\(} $line]} {
    error "views: $pin has a delay table over two variables, which this stage cannot move"
  } elseif {[dict exists $output_loads $pin] && $table in {cell_rise cell_fall}
      && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
    set values [split $text ,]
    set load [dict get $output_loads $pin]
    set shift [expr {[table_value $index $values $pin_load] - [table_value $index $values [expr {$pin_load + $load}]]}]
    set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
    incr moved
  }
  puts $stream $line
}
close $stream
puts "views: $moved output delay tables moved to the load of the constraints"
