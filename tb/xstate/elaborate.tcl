# Array elaboration for Icarus

package require json

set build_dir $::env(XSTATE_BUILD)
set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Read the source list of the design
set design_file [open designs/corr_array.json]
set design [json::json2dict [read $design_file]]
close $design_file

set sources {}
foreach pattern [dict get $design files] {
  set matches [lsort [glob -nocomplain $pattern]]
  if {$matches eq {}} {
    error "no file matches $pattern"
  }
  lappend sources {*}$matches
}
puts "elaborate: [llength $sources] source files from designs/corr_array.json"

# Keep the clock gate cell and the memories as black boxes
# Icarus simulates the kit's own model of the gate and the memory models in their place.
yosys read_liberty -lib $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
set models [open $build_dir/memory_models.txt w]
foreach macro [dict get $design macros] {
  if {[file exists models/$macro.v]} {
    yosys read_verilog -lib models/$macro.v
    puts $models models/$macro.v
  }
}
close $models

# Elaborate with the hierarchy kept
# A flat netlist takes Icarus about a minute to compile, against a few seconds with one module per instance.
yosys read_slang --threads 1 --keep-hierarchy --top corr_array {*}$sources
yosys hierarchy -check -top corr_array
yosys proc

# Turn case trees into plain multiplexers
# Icarus then propagates an unknown select as it would through gates, not through a case statement.
yosys pmuxtree

# Record the output ports and write the netlist
yosys tee -q -o $build_dir/array_outputs.txt select -list corr_array/o:*
yosys tee -q -o $build_dir/tile_outputs.txt select -list {corr_tile$corr_array.u_tile*/o:*}
yosys write_verilog -noattr $build_dir/corr_array.v
puts "elaborate: wrote $build_dir/corr_array.v"
