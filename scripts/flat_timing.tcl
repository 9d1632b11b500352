# Flat array timing

# Load the tile's library list and the session helpers
source [file join [file dirname [info script]] .. flow corr_tile settings.tcl]
source $flow_dir/common/session.tcl

# Take the mode and corner of this session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir
set figures [dict create mode $mode corner $corner]

# Print a progress line
proc step {text} {
  global mode corner
  puts "flat: $mode $corner: $text"
}

# Read this corner's libraries only
# The kit's suppression file calls the OpenROAD command, which OpenSTA names suppress_msg.
proc suppress_message {tool id} {
  suppress_msg $id
}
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

# Check that every tile holds the tile netlist
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {$cell eq "" || [get_property $cell ref_name] ne "corr_tile" || ![get_property $cell is_hierarchical]} {
    error "u_tile$index is not a linked corr_tile"
  }
  lappend tiles u_tile$index
}

# Find the leaf cells without a timing model
# Taps and fillers have neither Liberty nor pins and do no harm, so only an unmodelled cell with pins counts.
set unmodelled [dict create]
set unmodelled_logic 0
set leaf_count 0
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr leaf_count
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  if {![dict exists $unmodelled $master]} {
    dict set unmodelled $master [dict create count 0 pins [llength [get_pins -quiet -of_objects $inst]]]
  }
  dict with unmodelled $master {
    incr count
    if {$pins} {
      incr unmodelled_logic
    }
  }
}
dict set figures leaf_cells $leaf_count
dict set figures unmodelled_cells $unmodelled_logic
set listing [lmap master [dict keys $unmodelled] {
  format "%s %d%s" $master [dict get $unmodelled $master count] \
    [expr {[dict get $unmodelled $master pins] ? " with pins" : ""}]
}]
step "$leaf_count leaf cells, without a timing model [expr {[llength $listing] ? [join $listing ", "] : "none"}]"

# Annotate the top and each tile copy
# Read without -corner, because here read_spef -corner replaces the corner's parasitics instead of
# adding to them. The session holds one corner, so every file still lands on it.
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
foreach path [concat top $tiles] {
  set spef [expr {$path eq "top" ? $top_spef : $tile_spef}]
  if {![file exists $spef]} {
    step "no SPEF at $spef for $path, so this is a dry run"
  } elseif {$path eq "top"} {
    step "reading $spef"
    read_spef $spef
  } else {
    step "reading $spef into $path"
    read_spef -path $path $spef
  }
}

# Tell whether a driver reaches a load
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names $name, which is not in the design"
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set other [$pins next]
    set found [expr {[$other is_load] && ![$other is_hierarchical]}]
  }
  $pins finish
  return $found
}

# Count the drivers left without parasitics
# A driver without a load (an unused input, a clock tree's dummy load) has no wire to annotate and is
# counted apart. Every other driver is charged to the SPEF that should carry its net, the tile's for
# pins inside a tile. The report lists the loads of a partly annotated driver below it.
set annotation_report $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set counts [dict create unannotated_top 0 unannotated_tile 0 unannotated_unloaded 0 partial_top 0 partial_tile 0]
set totals [dict create]
set section ""
set stream [open $annotation_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set totals $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
    set owner [expr {[regexp {^u_tile[0-7]/} $pin] ? "tile" : "top"}]
    if {$section eq "unannotated" && ![drives_load $pin]} {
      set owner unloaded
    }
    dict incr counts ${section}_$owner
  } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
    close $stream
    error "unexpected line in $annotation_report: $line"
  }
}
close $stream
if {[lsort [dict keys $totals]] ne {partial unannotated}} {
  error "$annotation_report lacks its driver counts"
}
foreach section {unannotated partial} {
  set listed [expr {[dict get $counts ${section}_top] + [dict get $counts ${section}_tile]}]
  if {$section eq "unannotated"} {
    incr listed [dict get $counts unannotated_unloaded]
  }
  if {$listed != [dict get $totals $section]} {
    error "$annotation_report lists other $section drivers than it counts"
  }
}
set figures [dict merge $figures $counts]
step "drivers without parasitics: [dict get $counts unannotated_top] top, [dict get $counts unannotated_tile]\
 in tiles, [dict get $counts unannotated_unloaded] without a load, partly annotated [dict get $counts partial_top]\
 top, [dict get $counts partial_tile] in tiles"

# List the leaf pins and ports that drive or load the net of a pin
proc net_pins {pin role} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_$role]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Find where the clock enters each tile
set tile_clock_loads {}
foreach tile $tiles {
  foreach pin [net_pins [sta::find_pin $tile/clk] load] {
    if {[string first $tile/ [get_full_name $pin]] == 0} {
      lappend tile_clock_loads $pin
    }
  }
}
if {[llength $tile_clock_loads] < [llength $tiles]} {
  error "found [llength $tile_clock_loads] clock loads behind the clk pins of [llength $tiles] tiles"
}

# Find the enables of the clock gates
set gate_enables [dict create]
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} {
      dict lappend gate_enables [get_full_name $gate] $pin
    }
  }
}
step "[dict size $gate_enables] clock gates, [llength $tile_clock_loads] clock loads at the tiles' clk pins"

# Keep the clock arc of the gates that the shift mode holds open
# The kit's gate has its rising CLK to GCLK arc only in the timing group without a condition, and OpenSTA drops
# that group once ENA or SE is a constant 1, so a register behind a gate held open would see falling edges only.
# The shift mode holds every test enable at 1, so every gate enable is set to don't care before the constraints
# measure the clock. The held enables themselves are then untimed, and each one is checked below to be held.
if {$mode eq "shift"} {
  set_logic_dc [concat {*}[dict values $gate_enables]]
  step "enables of all [dict size $gate_enables] clock gates set to don't care, and OpenSTA will warn (1521) at\
 those that the constraints hold"
}

# Read the mode's constraints with the tree counted as built
# The constraints count the port budgets from the register nearest the mean clock arrival over every register
# they can see. The top's own sign-off sees each tile as a timing view and so averages the top's registers only.
# sdc.tcl offers no way in OpenSTA to leave instances out of the mean, so the clock is stopped at the tiles'
# clk pins while the constraints are read, which leaves the tiles' registers without an arrival.
set sdc_file $::env(FLAT_SDC)
step "reading $sdc_file with the tiles' clock inputs disabled"
set_disable_timing $tile_clock_loads
set ::clock_tree_built 1
read_sdc $sdc_file

# Check that no tile register took part in the reference
sta::worst_slack -max
set measured_in_tiles 0
foreach pin [all_registers -clock_pins] {
  if {![regexp {^u_tile[0-7]/} [get_full_name $pin]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    if {[sta::vertex_worst_arrival_path_rf $vertex $transition max] ne "NULL"} {
      incr measured_in_tiles
      break
    }
  }
}
if {$measured_in_tiles} {
  error "$measured_in_tiles tile register clock pins saw a clock while the constraints were read"
}

# Let the clock into the tiles again
# OpenSTA keeps its set of clock network pins from before unset_disable_timing, which leaves the tiles'
# registers unclocked for check_timing. Setting the clocks propagated once more rebuilds that set.
unset_disable_timing $tile_clock_loads
set_propagated_clock [all_clocks]
step "tiles' clock inputs enabled again, no tile register saw the clock while the constraints were read"

# Sort the clock gates by the values that the mode holds at their enables
# A gate is held open when an enable is driven by a constant 1, and closed when every enable is driven by a
# constant 0. The value is taken at the driver, because a don't care at the gate pin hides it.
set held_enables [dict create]
set gates_open 0
set gates_closed {}
dict for {gate pins} $gate_enables {
  set values {}
  foreach pin $pins {
    set drivers [net_pins $pin driver]
    if {[llength $drivers] != 1} {
      error "[get_full_name $pin] has [llength $drivers] drivers"
    }
    set value [sta::pin_sim_logic_value [lindex $drivers 0]]
    lappend values $value
    if {$value ne "X"} {
      dict set held_enables [get_full_name $pin] $value
    }
  }
  if {"1" in $values} {
    incr gates_open
  } elseif {[lsort -unique $values] eq "0"} {
    lappend gates_closed $gate
  }
}
dict set figures gates [dict size $gate_enables]
dict set figures gates_open $gates_open
dict set figures gates_closed [llength $gates_closed]
step "clock gates held open [dict get $figures gates_open], held closed [dict get $figures gates_closed] of\
 [dict get $figures gates]"

# Time setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path found"
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f $total]
  dict set figures ${check}_start $start
  dict set figures ${check}_end $end
  step [format "%s WNS %.1f ps, TNS %.1f ps, worst path %s to %s" $check $worst $total $start $end]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out_dir/$check.rpt
}

# Give the mid-point of the early and late rising arrivals at a clock pin in ps, or nothing
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    set total [expr {$total + [$path arrival]}]
  }
  sta::time_sta_ui [expr {$total / 2}]
}

# Count the register clock pins that see both edges of a clock
set register_pins [dict create top 0 tile 0]
set unclocked_registers {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set clocked [sta::is_clock $pin]
  foreach transition {rise fall} {
    if {[sta::vertex_worst_arrival_path_rf $vertex $transition max] eq "NULL"} {
      set clocked 0
    }
  }
  set side [expr {[regexp {^u_tile[0-7]/} [get_full_name $pin]] ? "tile" : "top"}]
  dict incr register_pins $side
  if {!$clocked} {
    lappend unclocked_registers [get_full_name $pin]
  }
}
set stream [open $out_dir/unclocked.rpt w]
foreach name $unclocked_registers {
  puts $stream $name
}
close $stream
dict set figures registers_top [dict get $register_pins top]
dict set figures registers_tile [dict get $register_pins tile]
dict set figures unclocked_registers [llength $unclocked_registers]
step "register clock pins: [dict get $register_pins top] in the top, [dict get $register_pins tile] in the tiles,\
 [llength $unclocked_registers] of them miss a rising or falling clock edge"

# Report the port reference of each clock
# The reference must be a register of the top, as in the top's own sign-off. The mean over every register,
# the tiles' included, is given beside the means over the top's and the tiles' registers.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    error "the constraints gave $name no reference pin, so its ports count from the ideal edge"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set sums [dict create top {0 0.0} tile {0 0.0}]
  set unclocked {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set side [expr {[regexp {^u_tile[0-7]/} [get_full_name $pin]] ? "tile" : "top"}]
    lassign [dict get $sums $side] count total
    dict set sums $side [list [incr count] [expr {$total + $arrival}]]
  }
  dict set figures ${name}_unclocked [llength $unclocked]
  if {[llength $unclocked]} {
    step "$name rises at none of [llength $unclocked] register clock pins, first [lindex $unclocked 0]"
  }
  dict set figures ${name}_reference [get_full_name $reference]
  dict set figures ${name}_reference_side [expr {[regexp {^u_tile[0-7]/} [get_full_name $reference]] ? "tile" : "top"}]
  dict set figures ${name}_reference_ps [format %.1f [pin_arrival $reference]]
  dict set figures ${name}_mean_ps [format %.1f [mean_clock_arrival $name]]
  foreach side {top tile} {
    lassign [dict get $sums $side] count total
    dict set figures ${name}_${side}_mean_ps [expr {$count ? [format %.1f [expr {$total / $count}]] : "none"}]
    dict set figures ${name}_${side}_registers $count
  }
  step "$name reference [get_full_name $reference] at [dict get $figures ${name}_reference_ps] ps,\
 mean [dict get $figures ${name}_mean_ps] ps over all registers, [dict get $figures ${name}_top_mean_ps] ps over\
 the top's [dict get $figures ${name}_top_registers], [dict get $figures ${name}_tile_mean_ps] ps over the tiles'\
 [dict get $figures ${name}_tile_registers]"
}

# Split the worst slack by where the path runs
# A path inside one tile can be compared with the tile's own timing, and the rest shows the boundary.
set regions {inside boundary top}
set endpoints [sta::endpoints]
dict set figures endpoints [llength $endpoints]
foreach side {max min} {
  set worst [dict create inside none boundary none top none]
  set worst_path [dict create inside none boundary none top none]
  set timed 0
  foreach pin $endpoints {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL"} {
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack > 1e20} {
      continue
    }
    incr timed
    set end [get_full_name [$path pin]]
    set start [get_full_name [[$path start_path] pin]]
    regexp {^(u_tile[0-7])/} $end -> end_tile
    regexp {^(u_tile[0-7])/} $start -> start_tile
    set end_inside [regexp {^u_tile[0-7]/} $end]
    set start_inside [regexp {^u_tile[0-7]/} $start]
    if {$end_inside && $start_inside && $start_tile eq $end_tile} {
      set region inside
    } elseif {$end_inside || $start_inside} {
      set region boundary
    } else {
      set region top
    }
    if {[dict get $worst $region] eq "none" || $slack < [dict get $worst $region]} {
      dict set worst $region $slack
      dict set worst_path $region "$start to $end"
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  dict set figures ${check}_endpoints $timed
  foreach region $regions {
    set value [dict get $worst $region]
    dict set figures ${check}_${region}_ps [expr {$value eq "none" ? "none" : [format %.1f $value]}]
    dict set figures ${check}_${region}_path [dict get $worst_path $region]
  }
  step "$check worst slack inside a tile [dict get $figures ${check}_inside_ps] ps, across a tile boundary\
 [dict get $figures ${check}_boundary_ps] ps, top only [dict get $figures ${check}_top_ps] ps, $timed of\
 [llength $endpoints] endpoints with a $check check"
  step "$check worst path across a tile boundary: [dict get $worst_path boundary]"
}

# Measure the slew at the tiles' input pins
# A tile pin is a hierarchical pin, so its slew is read at the leaf pins that it feeds inside the tile, the
# worst rising or falling slew of the late corner side. Inputs that the mode holds constant have no slew and
# are counted apart. The limit is the tile views' max_transition, which the summary compares.
set slew_worst none
set slew_pin none
set slew_judged 0
set slew_held 0
set slews {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[sta::is_clock $pin] || [regexp {/(clk|hclk)$} $name]} {
      continue
    }
    set loads {}
    foreach load [net_pins $pin load] {
      if {[string first $tile/ [get_full_name $load]] == 0} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $loads 0]] ne "X"} {
      incr slew_held
      continue
    }
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    incr slew_judged
    lappend slews [list $worst $name]
    if {$slew_worst eq "none" || $worst > $slew_worst} {
      set slew_worst $worst
      set slew_pin $name
    }
  }
}
if {!$slew_judged} {
  error "no tile input pin with a slew was found"
}
set stream [open $out_dir/tile_pin_slew.rpt w]
puts $stream "Slew (ps) at the tiles' input pins, worst first, read at the leaf pins they feed inside the tile"
foreach entry [lsort -real -decreasing -index 0 $slews] {
  puts $stream [format "%8.1f  %s" {*}$entry]
}
close $stream
dict set figures tile_pin_slew_ps [format %.1f $slew_worst]
dict set figures tile_pin_slew_pin $slew_pin
dict set figures tile_pins_judged $slew_judged
dict set figures tile_pins_held $slew_held
step [format "tile input pins: worst slew %.1f ps at %s, %d pins with a slew, %d held constant by the mode" \
  $slew_worst $slew_pin $slew_judged $slew_held]

# Count the unconstrained endpoints
# The enables of a gate held by the mode are constants set to don't care above, so they are counted apart.
set problems [sta::check_timing_cmd 0 0 0 0 1 0 0]
set ends {}
foreach problem $problems {
  if {![regexp {unconstrained endpoint} [lindex $problem 0]]} {
    error "unexpected timing check result: [lindex $problem 0]"
  }
  lappend ends {*}[lrange $problem 1 end]
}
set unconstrained 0
set held_gate_enables 0
set groups [dict create]
set stream [open $out_dir/unconstrained.rpt w]
puts $stream "Endpoint\tCell/pin\tValue\tDriver value\tReason"
foreach name $ends {
  set pin [sta::find_pin $name]
  set kind [expr {[$pin is_top_level_port] ? "port" : "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"}]
  set driver [lindex [net_pins $pin driver] 0]
  set value [expr {$driver eq "" ? "none" : [sta::pin_sim_logic_value $driver]}]
  if {[dict exists $held_enables $name]} {
    set reason "enable of a clock gate, held at [dict get $held_enables $name]"
    incr held_gate_enables
  } else {
    set reason "unconstrained"
    incr unconstrained
    set side [expr {[regexp {^u_tile[0-7]/} $name] ? "tile" : "top"}]
    dict incr groups "$side [regsub {\[\d+\]$} $kind {}]"
  }
  puts $stream "$name\t$kind\t[sta::pin_sim_logic_value $pin]\t$value\t$reason"
}
close $stream
dict set figures unconstrained $unconstrained
dict set figures held_gate_enables $held_gate_enables
step "[llength $ends] endpoints without a constraint: $held_gate_enables enables of held clock gates, $unconstrained\
 unconstrained"
set listed 0
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  if {[incr listed] > 12} {
    step "  and [expr {[dict size $groups] - 12}] more groups in $out_dir/unconstrained.rpt"
    break
  }
  step "  $count unconstrained at $group"
}

# Write the figures for the summary
set stream [open $out_dir/figures.txt w]
dict for {name value} $figures {
  puts $stream "$name\t$value"
}
close $stream
step "figures in $out_dir/figures.txt"
