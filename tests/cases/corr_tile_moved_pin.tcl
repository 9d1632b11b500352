# Placed tile with one pin off the spine edge

source [file join [file dirname [info script]] .. .. flow corr_tile settings.tcl]

set case_dir $build_dir/cases
file mkdir $case_dir
read_db $build_dir/place.odb
set block [ord::get_db_block]

# Move one readout pin to the far edge
set pin rd_data[0]
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192} \
  -force_to_die_boundary
puts "case: moved $pin to $x $y"

write_db $case_dir/moved_pin.odb
puts "case: wrote $case_dir/moved_pin.odb"
