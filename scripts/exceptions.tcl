# Timing exceptions and the endpoints they cover, for one level and one mode

# Take the level, mode and inputs of this session
set level $::env(EXC_LEVEL)
set mode $::env(EXC_MODE)
set sdc_file $::env(EXC_SDC)
set out_file $::env(EXC_OUT)
set netlist $::env(EXC_NETLIST)

# Load the slow corner's libraries of the level
# The top sees each tile through its slow timing view, as its own sign-off does.
source [file join [file dirname [info script]] .. flow corr_tile settings.tcl]
source $flow_dir/common/session.tcl
proc suppress_message {tool id} {
  suppress_msg $id
}
set corners [dict create slow SS]
load_libraries
if {$level eq "corr_array"} {
  read_liberty $::env(EXC_TILE_VIEW)
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 0
read_sdc $sdc_file

# Name the kind of an endpoint's path
# A path counts as a reset path when it starts at a reset port or ends at an asynchronous pin, as a crossing
# when its start and end clocks differ, and as a test path when it starts or ends at a scan port or a scan pin.
proc path_kind {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock none
  set end_clock none
  set clock [get_property $path_end startpoint_clock]
  if {$clock ne "" && $clock ne "NULL"} {
    set start_clock [get_name $clock]
  }
  set clock [get_property $path_end endpoint_clock]
  if {$clock ne "" && $clock ne "NULL"} {
    set end_clock [get_name $clock]
  }
  if {[regexp {^(rst_n|hresetn)$} $start] || [regexp {/(RESETN|SETN)$} $end]} {
    return reset
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[regexp {^scan_(in|en)|^test_mode$} $start] || [regexp {^scan_out} $end] || [regexp {/(SI|SE)$} $end]} {
    return test
  }
  return "inside $start_clock"
}

# Count the endpoints of one path exception
# The paths are searched with the exception's own -from, -to and -through. A hold exception removes the hold
# check of paths whose setup check stays, so its endpoints are found among the late paths, as are those of a
# maximum delay.
set rows {}
set inside_total 0
proc count_exception {line_number command args} {
  global rows inside_total lines
  set command [string trim [lindex $lines [expr {$line_number - 1}]]]
  set search {}
  set index 0
  while {$index < [llength $args]} {
    set word [lindex $args $index]
    switch -- $word {
      -from - -to - -through {
        lappend search $word [lindex $args [incr index]]
      }
      -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through - -comment {
        error "line $line_number: $word is not handled"
      }
    }
    incr index
  }
  set ends [find_timing_paths {*}$search -path_delay max -unique_paths_to_endpoint -endpoint_path_count 1 \
    -group_path_count 1000000]
  set kinds [dict create]
  set seen [dict create]
  set inside_names {}
  foreach path_end $ends {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end]} {
      continue
    }
    dict set seen $end 1
    set kind [path_kind $path_end]
    dict incr kinds $kind
    if {[string match "inside *" $kind]} {
      incr inside_total
      if {[llength $inside_names] < 3} {
        lappend inside_names "[get_full_name [get_property $path_end startpoint]] -> $end"
      }
    }
  }
  lappend rows [list $line_number $command [dict size $seen] $kinds $inside_names]
}

# Read the exceptions of the constraints file
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set cases {}
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $text]} {
    eval "count_exception $line_number $text"
  } elseif {[regexp {^set_case_analysis} $text]} {
    lappend cases [list $line_number $text]
  } elseif {[regexp {^(set_disable_timing|set_clock_groups|set_data_check|create_generated_clock)\M} $text]} {
    error "line $line_number: $text is an exception that this count does not handle"
  }
}

# Count the register and clock gate inputs that the case analysis holds constant
# The held ports together fix the values of every pin behind them, so the pins are counted for the mode as a
# whole and sorted by the pin of the cell.
set held [dict create]
set held_total 0
set inputs [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  lappend inputs {*}[get_pins -of_objects $gate -filter "direction == input"]
}
foreach pin $inputs {
  if {[sta::is_clock $pin]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    dict incr held "[get_property $pin lib_pin_name]=[sta::pin_sim_logic_value $pin]"
    incr held_total
  }
}

# Write the table
set out [open $out_file w]
puts $out "level\t$level"
puts $out "mode\t$mode"
puts $out "constraints\t$sdc_file"
puts $out "endpoints\t[llength [sta::endpoints]]"
foreach case $cases {
  lassign $case number text
  puts $out "case\t$number\t$text"
}
puts $out "held\t$held_total\t[join [lmap {kind value} $held {format %s:%d $kind $value}] { }]"
foreach row $rows {
  lassign $row number text count kinds inside_names
  set summary [join [lmap {kind value} $kinds {format %s=%d [string map {" " _} $kind] $value}] { }]
  puts $out "exception\t$number\t$text\t$count\t$summary\t[join $inside_names {; }]"
}
puts $out "inside_one_clock\t$inside_total"
close $out
puts "exceptions: $level $mode: [llength $rows] path exceptions, [llength $cases] case analyses, $inside_total endpoints inside one clock"
