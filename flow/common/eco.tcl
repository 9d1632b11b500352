# Post-route timing ECO helpers
#
# Slew and hold are mended first by threshold swaps. The kit's flavors of a cell share one layout apart from
# their threshold implants, so a driver swapped for its faster SLVT twin, or a cell on a hold path swapped for
# its slower RVT twin, keeps its pins and wires, and the routed layout needs no new routing.
#
# A buffer round, for misses that swaps cannot mend, reads the routed database with the parasitics extracted
# from it in an earlier session (extraction drops the router's patches from the database it runs on), repairs
# on them, and routes only what changed: the wires of each net whose pins changed or whose cells moved are
# destroyed, the global router follows the edits incrementally, and the detailed router fills in the missing
# wires.

# Cells swapped for a faster twin, which the hold swaps leave alone
set ::eco_faster_cells [dict create]

# Record each signal net's pins, and each instance's master, place and orientation
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_state $inst]
  }
  return [list $nets $insts]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Lock every placed instance that the repair left as it was, so that the legalizer moves only the cells
# that the repair added or resized
proc eco_lock_unchanged {snapshot} {
  set insts [lindex $snapshot 1]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name]
        && [dict get $insts $name] eq [eco_inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# List the signal nets whose pins changed, and the nets of each added, resized or moved instance
proc eco_changed_nets {snapshot} {
  lassign $snapshot nets insts
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [eco_inst_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Destroy the detailed wires of the named nets and return how many had one
proc eco_destroy_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Find the nets of the pins named in a router error as INSTANCE/PIN
proc eco_nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^ \t\n(){}]+/[^ \t\n(){}.]+} $message] {
    set slash [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

# Route the destroyed and new wires in detail
# A detailed route on a routed database can stop with DRT-1231 (a pin without an access point) on a net that
# the repair did not touch. The wires of the nets that the message names are then destroyed as well and the
# route runs again, at most twice more. Any other error, or a message that names no pin, stops the stage.
proc eco_detailed_route {label drc_file} {
  file delete -force $drc_file
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
      error "$label: detailed route failed: $message"
    }
    set nets [eco_nets_in_message $message]
    if {$nets eq {}} {
      error "$label: detailed route failed and the message names no pin: $message"
    }
    puts "$label: DRT-1231 on [join $nets {, }]; their wires are destroyed and the route runs again"
    eco_destroy_wires $nets
  }
}

# The RVT twin of an LVT or SLVT cell, or nothing
proc eco_slower_master {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> base flavor]} {
    set twin ${base}R
    if {[get_lib_cells -quiet */$twin] ne {}} {
      return $twin
    }
  }
  return {}
}

# The instances on the data part of a timing path, from its start, that have a slower twin
proc eco_path_candidates {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[eco_slower_master [get_property $inst ref_name]] ne {} && $name ni $insts} {
      lappend insts $name
    }
  }
  return $insts
}

# The worst setup slack over an instance's pins, in ps
proc eco_setup_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst hold slack over an instance's input pins, in ps
proc eco_input_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/* -filter "direction==input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst hold slack at an endpoint, a register pin or an output port, in ps
proc eco_endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq {}} {
    set object [get_ports $name]
  }
  return [get_property $object slack_min]
}

# Swap an instance for the twin that a procedure names, and return the master it had
proc eco_swap_cell {inst twin_proc} {
  set cell [get_cells $inst]
  set master [get_property $cell ref_name]
  replace_cell $cell [$twin_proc $master]
  return $master
}

# The register whose data pin an endpoint names, if it has a slower twin
proc eco_endpoint_register {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    return {}
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![regexp {^(DFF|SDF)} $master] || [eco_slower_master $master] eq {}} {
    return {}
  }
  return [get_full_name $inst]
}

# Swap cells on the hold paths of the mode in force for their slower twins
# Each endpoint below the margin at the fast corner has its path's cells swapped one at a time, from the
# start, until it meets the margin. A swap that leaves setup at an instance's pins below the guard is undone,
# and so is one that takes hold at its inputs below the margin, since a register swapped as a path's start
# has another hold time at its own data pins.
# Setup is judged in the functional mode: the constraints of another mode are read again afterwards, and its
# candidates need the guard plus the allowance, since their swaps add up on functional paths unseen.
# In the functional mode, an endpoint that its path's cells leave below the margin has its capture register
# swapped too, kept only if the worst hold over the register's inputs rises and its setup stays above the guard.
proc eco_swap_for_hold {label margin guard allowance mode_sdc} {
  global func_sdc
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "$label: [llength $paths] endpoints below the $margin ps hold margin at the fast corner"
  set candidates [dict create]
  set path_insts {}
  foreach path $paths {
    set insts [eco_path_candidates $path]
    lappend path_insts [list [get_full_name [get_property $path endpoint]] $insts]
    foreach inst $insts {
      dict set candidates $inst 1
    }
  }
  set live [expr {$mode_sdc eq $func_sdc}]
  set bound [dict create]
  if {!$live} {
    read_sdc $func_sdc
    foreach inst [dict keys $candidates] {
      dict set bound $inst [eco_setup_slack $inst]
    }
    read_sdc $mode_sdc
  }
  set swaps 0
  set refused 0
  set refused_hold 0
  set captures 0
  set done [dict create]
  foreach item $path_insts {
    lassign $item endpoint insts
    foreach inst $insts {
      if {[eco_endpoint_slack $endpoint] >= $margin} {
        break
      }
      if {[dict exists $done $inst] || [dict exists $::eco_faster_cells $inst]} {
        continue
      }
      dict set done $inst 1
      set cell [get_cells $inst]
      set master [get_property $cell ref_name]
      set twin [eco_slower_master $master]
      if {!$live && [dict get $bound $inst] < $guard + $allowance} {
        incr refused
        continue
      }
      set hold_before [eco_input_hold_slack $inst]
      replace_cell $cell $twin
      if {$live && [eco_setup_slack $inst] < $guard} {
        replace_cell $cell $master
        incr refused
        continue
      }
      set hold_after [eco_input_hold_slack $inst]
      if {$hold_after < $hold_before && $hold_after < $margin} {
        replace_cell $cell $master
        incr refused_hold
        continue
      }
      incr swaps
    }

    # Try the capture register's slower twin
    if {!$live || [eco_endpoint_slack $endpoint] >= $margin} {
      continue
    }
    set register [eco_endpoint_register $endpoint]
    if {$register eq {} || [dict exists $done $register] || [dict exists $::eco_faster_cells $register]} {
      continue
    }
    dict set done $register 1
    set hold_before [eco_input_hold_slack $register]
    set master [eco_swap_cell $register eco_slower_master]
    if {[eco_input_hold_slack $register] <= $hold_before || [eco_setup_slack $register] < $guard} {
      replace_cell [get_cells $register] $master
      incr refused
      continue
    }
    incr captures
  }
  puts "$label: $swaps cells swapped for their RVT twins and $captures capture registers, $refused refused\
 for setup or gain and $refused_hold for hold at their inputs"
  return $swaps
}

# The SLVT twin of an RVT or LVT cell, or nothing
proc eco_faster_master {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavor]} {
    set twin ${base}SL
    if {[get_lib_cells -quiet */$twin] ne {}} {
      return $twin
    }
  }
  return {}
}

# The pins over their slew limit, as report_check_types lists them
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# Swap the drivers of nets with pins over their slew limit for their SLVT twins
# A faster flavor drives the same load with a sharper edge and keeps the layout. A swap that leaves hold at
# the driver's pins below the margin in the mode in force is undone.
proc eco_swap_for_slew {label hold_margin} {
  set pins [eco_slew_violators]
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swaps 0
  set refused 0
  foreach inst [dict keys $drivers] {
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    set twin [eco_faster_master $master]
    if {$twin eq {}} {
      continue
    }
    replace_cell $cell $twin
    set worst 1e9
    foreach pin [get_pins -quiet $inst/*] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $hold_margin} {
      replace_cell $cell $master
      incr refused
      continue
    }
    dict set ::eco_faster_cells $inst 1
    incr swaps
  }
  puts "$label: [llength $pins] pins over their slew limit, [dict size $drivers] drivers, $swaps swapped for\
 their SLVT twins, $refused refused for hold"
  return $swaps
}

# The worst hold slack over an instance's pins, in ps
proc eco_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells on the setup paths of the functional mode for their SLVT twins
# Each endpoint below the margin at the slow corner has its path's cells swapped one at a time, from the
# start, until it meets the margin. A swap that takes hold at the cell's pins below the hold margin is undone.
proc eco_swap_for_setup {label margin hold_margin} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "$label: [llength $paths] endpoints below the $margin ps setup margin at the slow corner"
  set path_insts {}
  foreach path $paths {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[eco_faster_master [get_property [get_cells $name] ref_name]] ne {} && $name ni $insts} {
        lappend insts $name
      }
    }
    lappend path_insts [list [get_full_name [get_property $path endpoint]] $insts]
  }
  set swaps 0
  set refused 0
  set done [dict create]
  foreach item $path_insts {
    lassign $item endpoint insts
    foreach inst $insts {
      if {[eco_endpoint_setup_slack $endpoint] >= $margin} {
        break
      }
      if {[dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      set hold_before [eco_hold_slack $inst]
      set master [eco_swap_cell $inst eco_faster_master]
      set hold_after [eco_hold_slack $inst]
      if {$hold_after < $hold_before && $hold_after < $hold_margin} {
        replace_cell [get_cells $inst] $master
        incr refused
        continue
      }
      dict set ::eco_faster_cells $inst 1
      incr swaps
    }
  }
  set left 0
  foreach item $path_insts {
    if {[eco_endpoint_setup_slack [lindex $item 0]] < 0} {
      incr left
    }
  }
  puts "$label: $swaps cells swapped for their SLVT twins, $refused refused for hold, $left endpoints still\
 failing"
  return $swaps
}

# The worst setup slack at an endpoint, in ps
proc eco_endpoint_setup_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq {}} {
    set object [get_ports $name]
  }
  return [get_property $object slack_max]
}
