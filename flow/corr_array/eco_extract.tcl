# corr_array post-route ECO, first session: extraction of the routed layout
# Extraction drops the router's patches from the database it runs on, so the repair reads these
# parasitics into a fresh copy of the routed database in a session of its own.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start eco_extract
set ::clock_tree_built 1
load_top_stage $build_dir/route.odb $func_sdc
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_route.spef
puts "eco: parasitics of the routed layout in $build_dir/eco_route.spef"
