# corr_array final layout

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start final
set ::clock_tree_built 1
load_top_stage $build_dir/eco.odb $func_sdc
set block [ord::get_db_block]

# Write the layout and the netlist
# Extraction drops the router's patches from the database, so everything is written before it.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
report_cells "final"
stage_finish $build_dir/final.odb

# Extract the parasitics
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final: extraction with [file tail $extraction_rules]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}
puts "final: parasitics in $build_dir/final.spef"

# Report timing on the extracted parasitics
read_sdc $func_sdc
report_slack "final"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/final_hold.rpt
puts "final: worst paths in $build_dir/final_paths.rpt and $build_dir/final_hold.rpt"

# Stream the layout with the kit's cells and the tile's own stream
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias.
# The kit ships no layout for the memories inside the tiles, so their cells stay empty in the stream.
set streams $cell_gds
set empty_cells {fakeram.*}
if {[file exists $tile_gds]} {
  lappend streams $tile_gds
  puts "final: tile stream from $tile_gds"
} else {
  lappend empty_cells $tile_master
  puts "final: no tile stream at $tile_gds, so the tiles stay empty cells"
}
set ::env(GDS_ALLOW_EMPTY) [join $empty_cells |]
puts "final: streaming $build_dir/final.gds"
set technology $build_dir/final.lyt
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform_dir KLayout asap7.lyt] --output $technology \
  --lef-files $technology_lef {*}$cell_lefs [file join $tile_dir corr_tile.lef] --reference-dir $build_dir
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
  -rd in_files=[join $streams] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$technology -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stdout
puts "final: wrote $build_dir/final.gds"

# Picture the routed array without the power grid
save_image -width $image_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/final.png
puts "final: picture in $build_dir/final.png"
