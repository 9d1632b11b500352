# Timing view helpers

# Copy an SDC without its driving cells
# A driving cell on the clock port would be counted into every arc of the timing model.
proc write_view_sdc {source_sdc view_sdc} {
  set source [open $source_sdc]
  set target [open $view_sdc w]
  foreach line [split [string trimright [read $source]] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# Read the scalar setup and hold constraints of a timing model
# The result maps pin, check and edge to the value, for example {cmd_first hold_rising rise_constraint} to 162.1.
proc read_constraints {lib_file} {
  set stream [open $lib_file]
  set constraints [dict create]
  set pin ""
  set check ""
  set edge ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check $type
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rise_fall]} {
      set edge ${rise_fall}_constraint
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set constraints [list $pin $check $edge] $value
      set edge ""
    }
  }
  close $stream
  return $constraints
}

# Merge timing models written at several input slews into one
# The base model is the one written at the last point, the budget. Every scalar setup and hold constraint
# becomes a table over the constrained pin's transition at the points, and every input other than the clock
# gets the budget as its max_transition, so that the top's repair keeps the slews on its nets to the tile within it.
proc merge_slew_views {point_files points budget view_file} {
  set tables [lmap file $point_files {read_constraints $file}]
  set index [join [lmap point $points {format %.5f $point}] ", "]
  set base [open [lindex $point_files end]]
  set lines [split [string trimright [read $base]] \n]
  close $base
  set target [open $view_file w]
  set pin ""
  set check ""
  set edge ""
  set input 0
  set limited 0
  set converted 0
  foreach line $lines {
    if {[regexp {^\s*cell \(} $line]} {
      puts $target "  lu_table_template(input_slew_constraint) \{"
      puts $target "    variable_1 : constrained_pin_transition;"
      puts $target "    index_1(\"$index\");"
      puts $target "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set input 0
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set input 0
    } elseif {[regexp {^\s*direction : input;} $line] && $pin ne ""} {
      set input 1
    } elseif {[regexp {^\s*clock : true;} $line]} {
      set input 0
    } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && $input} {
      puts $target $line
      puts $target "${indent}max_transition : $budget;"
      incr limited
      set input 0
      continue
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check $type
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rise_fall]} {
      set edge ${rise_fall}_constraint
      puts $target "$indent${edge}(input_slew_constraint) \{"
      continue
    } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set key [list $pin $check $edge]
      set values {}
      foreach table $tables file $point_files {
        if {![dict exists $table $key]} {
          error "merge_slew_views: $file has no $key"
        }
        lappend values [dict get $table $key]
      }
      puts $target "${indent}index_1(\"$index\");"
      puts $target "${indent}values(\"[join $values {, }]\");"
      set edge ""
      incr converted
      continue
    }
    puts $target $line
  }
  close $target
  return [list $limited $converted]
}

# Map every output to its load in the constraints
proc output_loads {} {
  set loads [dict create]
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  return $loads
}

# Read a file as a list of lines
proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  return $lines
}

# Earliest clock-to-output of each output against the latest, without derate
# The model writer puts the latest arrival of each output into the model, and takes no derate. A view that
# serves hold checks wants the earliest. The result maps the port and its delay table to the earliest arrival less
# the latest, in ps, for example {cmd_done cell_fall} to -7.4. The derates are lifted while the arrivals are read
# and set again from the constraints afterwards.
proc output_early_shifts {sdc_file} {
  unset_timing_derate
  set shifts [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      # A path end lives only until the next search, so each arrival is read at once.
      set arrivals {}
      foreach delay {min max} {
        set ends [find_timing_paths -path_delay $delay -${edge}_to $port]
        if {[llength $ends] == 1} {
          lappend arrivals [[lindex $ends 0] data_arrival_time]
        }
      }
      if {[llength $arrivals] != 2} {
        continue
      }
      lassign $arrivals early late
      dict set shifts [list [get_full_name $port] cell_$edge] [expr {($early - $late) * 1e12}]
    }
  }
  set stream [open $sdc_file]
  set derates 0
  foreach line [split [read $stream] \n] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
      incr derates
    }
  }
  close $stream
  if {$derates == 0} {
    error "views: $sdc_file sets no derate to set again"
  }
  return $shifts
}

# Lower the clock-to-output tables of a timing model by the shifts of output_early_shifts
# Only the tables of rising_edge arcs move, so that a combinational arc through the block would keep its delay.
proc lower_output_tables {lib_file shifts} {
  set lines [read_lines $lib_file]
  set lowered 0
  lassign {"" "" ""} pin type table
  set stream [open $lib_file w]
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    } elseif {$type eq "rising_edge" && [dict exists $shifts [list $pin $table]]
        && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
      set shift [dict get $shifts [list $pin $table]]
      set line "${indent}values(\"[join [lmap value [split $text ,] {format %.5f [expr {$value + $shift}]}] ,]\");"
      incr lowered
    }
    puts $stream $line
  }
  close $stream
  return $lowered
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

# Move the output delays of a timing model to the load of the constraints
# The model writer times each output at that load and puts the arrival on the port's own net load, which is the
# pin's capacitance in the model. The next level adds its load to the pin's capacitance, so the load would count
# twice. Each delay table is therefore lowered by its own rise over the load, which puts the timed arrival at the
# pin's capacitance plus the load. Writing without the loads instead would leave out the delay that the load adds
# on a long port net's resistance, because a table's slope comes from the driving cell alone.
proc move_output_tables {lib_file loads} {
  set lines [read_lines $lib_file]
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
    } elseif {[dict exists $loads $pin] && [regexp {^\s*index_2\(} $line]} {
      error "views: $pin has a delay table over two variables, which move_output_tables cannot move"
    } elseif {[dict exists $loads $pin] && $table in {cell_rise cell_fall}
        && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
      set values [split $text ,]
      set load [dict get $loads $pin]
      set shift [expr {[table_value $index $values $pin_load] - [table_value $index $values [expr {$pin_load + $load}]]}]
      set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
      incr moved
    }
    puts $stream $line
  }
  close $stream
  return $moved
}
