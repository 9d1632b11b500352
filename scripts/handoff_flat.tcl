# Array port timing, flat

source [file join [file dirname [info script]] .. flow corr_tile settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/common/views.tcl

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir

# Print a progress line
proc step {text} {
  global corner
  puts "flat: $corner: $text"
}

# Map the kit's message suppressions onto OpenSTA
proc suppress_message {tool id} {
  suppress_msg $id
}

# Read this corner's libraries only
set corners [dict create $corner [dict get $corners $corner]]
step "reading the [dict get $corners $corner] libraries"
load_libraries

# Link the array with the tile netlist in every tile
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
step "reading $tile_netlist and $top_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design corr_array
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {$cell eq "" || [get_property $cell ref_name] ne "corr_tile" || ![get_property $cell is_hierarchical]} {
    error "u_tile$index is not a linked corr_tile"
  }
  lappend tiles u_tile$index
}

# Annotate the top and each tile copy
# Read without -corner, as the flat timing check does, because read_spef -corner replaces the corner's
# parasitics instead of adding to them.
step "reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  step "reading $::env(FLAT_TILE_SPEF) into $tile"
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Constrain as the views stage does
# The views stage drops the driving cells before it writes the model, so the ports here see the same ideal edges.
set view_sdc $out_dir/corr_array.views.sdc
write_view_sdc $::env(FLAT_SDC) $view_sdc
set ::clock_tree_built 1
step "reading $view_sdc"
read_sdc $view_sdc

# Time without derates
# The views stage's models come out underated. The slow model gives ahb_hready a setup of 543.1 ps, which is
# its worst path's sum without the 5% derates, and 595.7 ps with them, so the flat paths are measured alike.
unset_timing_derate
step "derates of the constraints removed, as in the models"
sta::worst_slack_cmd max

# Give a time in ps
proc ps {value} {
  format %.3f [sta::time_sta_ui $value]
}

# Name the clock and the edge that launch a path
# The tag of the path's first point reads index, corner, transition, then the clock and its edge.
proc launch {path_end} {
  set tag [[[$path_end path] start_path] tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
    error "no launch clock in the tag $tag"
  }
  list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Name the clock that captures a path
proc capture_clock {path_end} {
  set edge [$path_end target_clk_edge]
  if {$edge eq "NULL"} {
    return none
  }
  get_name [$edge clock]
}

# Measure every port path as the timing model counts it
# An input's setup is the data delay from the port less the capture clock's delay plus the register's setup,
# and its hold the capture clock's delay less the data delay plus the hold, the worst over the endpoints of
# each capture clock. An output's figure is its arrival from the launching clock edge. A path under a max-delay
# exception is listed as such, because the model counts it against the clock's latency all the same.
set table $out_dir/ports.tsv
set stream [open $table w]
puts $stream "port\tkind\ttransition\tclock\tflat_ps\tendpoint\tload_ff"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set rows 0
set done 0
set start_time [clock seconds]
foreach port $inputs {
  set name [get_full_name $port]
  if {[incr done] % 50 == 0} {
    step "$done of [llength $inputs] inputs after [expr {[clock seconds] - $start_time}] s"
  }
  foreach transition {rise fall} {
    set worst [dict create]
    foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
        continue
      }
      if {[$path_end is_path_delay]} {
        dict set worst [list exception none] [list 0.0 [get_full_name [$path_end pin]]]
        continue
      }
      set kind [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
      set clock [capture_clock $path_end]
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
      set key [list $kind $clock]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [get_full_name [$path_end pin]]]
      }
    }
    dict for {key entry} $worst {
      lassign $key kind clock
      lassign $entry value endpoint
      puts $stream "$name\t$kind\t$transition\t$clock\t[ps $value]\t$endpoint\t"
      incr rows
    }
  }
}
step "[llength $inputs] inputs measured after [expr {[clock seconds] - $start_time}] s"
foreach port $outputs {
  set name [get_full_name $port]
  set load [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  foreach transition {rise fall} {
    foreach path_end [find_timing_paths -${transition}_to $port -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set kind [expr {[$path_end min_max] eq "max" ? "clock_to_output" : "clock_to_output_min"}]
      lassign [launch $path_end] clock edge
      puts $stream "$name\t$kind\t$transition\t$clock\t[ps [$path_end data_arrival_time]]\t$edge\t$load"
      incr rows
    }
  }
}
close $stream
step "$rows port figures of [llength $inputs] inputs and [llength $outputs] outputs in $table after\
 [expr {[clock seconds] - $start_time}] s"
