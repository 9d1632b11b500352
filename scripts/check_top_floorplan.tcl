# Top floorplan check

source [file join [file dirname [info script]] .. flow corr_array settings.tcl]

set db_file $build_dir/placed.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file [file normalize $::env(CHECK_DB)]
}
set failures 0

source [file join [file dirname [info script]] check_common.tcl]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

puts "check: reading $db_file"
if {![file exists $db_file]} {
  puts "FAIL database $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "check: die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

# Tiles by name, upper row first
set tiles {}
for {set index 0} {$index < 2 * $tile_columns} {incr index} {
  lappend tiles [$block findInst $tile_instance$index]
}
set upper [lrange $tiles 0 [expr {$tile_columns - 1}]]
set lower [lrange $tiles $tile_columns end]

check "eight tiles, ${tile_instance}0 to ${tile_instance}[expr {2 * $tile_columns - 1}]" {
  set problems {}
  foreach inst $tiles index [lsearch -all $tiles *] {
    if {$inst eq "NULL"} {
      lappend problems "$tile_instance$index is missing"
    } elseif {[[$inst getMaster] getName] ne $tile_master} {
      lappend problems "$tile_instance$index is a [[$inst getMaster] getName]"
    } elseif {![$inst isPlaced]} {
      lappend problems "$tile_instance$index is not placed"
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr count
      if {$inst ni $tiles} {
        lappend problems "[$inst getName] is a macro outside the plan"
      }
    }
  }
  puts "     $count macros"
  set problems
}
if {$failures} {
  puts "check: the tiles are not all there, so the rest cannot be judged"
  exit 1
}

check "two rows of four, tiles 0 to 3 above 4 to 7, each west to east" {
  set problems {}
  foreach row [list $upper $lower] {
    set bottom [[[lindex $row 0] getBBox] yMin]
    set previous ""
    foreach inst $row {
      set box [$inst getBBox]
      if {[$box yMin] != $bottom} {
        lappend problems "[$inst getName] is off its row at y [format %.3f [microns [$box yMin]]]"
      }
      if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMin]} {
        lappend problems "[$inst getName] is not east of [$previous getName]"
      }
      set previous $inst
    }
  }
  foreach top $upper bottom $lower {
    if {[[$top getBBox] yMin] < [[$bottom getBBox] yMax]} {
      lappend problems "[$top getName] is not above [$bottom getName]"
    }
    if {[[$top getBBox] xMin] != [[$bottom getBBox] xMin]} {
      lappend problems "[$top getName] and [$bottom getName] are not in one column"
    }
  }
  set problems
}

check "upper row $upper_orientation, lower row $lower_orientation, pins facing the spine" {
  set problems {}
  foreach inst $upper {
    if {[$inst getOrient] ne $upper_orientation} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
  }
  foreach inst $lower {
    if {[$inst getOrient] ne $lower_orientation} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
  }
  set problems
}

check "tiles inside the die and apart" {
  set problems {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "[$inst getName] leaves the die"
    }
    foreach other [lrange $tiles [expr {[lsearch $tiles $inst] + 1}] end] {
      if {[overlaps $box [$other getBBox]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  set problems
}

# Channels between neighbours in a row
set channels {}
foreach row [list $upper $lower] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set a [$west getBBox]
    set b [$east getBBox]
    lappend channels [list "[$west getName] to [$east getName]" [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
  }
}

check "channels of at most $channel_limit um" {
  set problems {}
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set width [microns [expr {$x1 - $x0}]]
    puts [format "     %-18s %.3f um" $name $width]
    if {$width > $channel_limit} {
      lappend problems [format "%s is %.3f um" $name $width]
    }
  }
  set problems
}

check "no standard cell over a tile or in a channel" {
  set problems {}
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    foreach tile $tiles {
      if {[overlaps $box [$tile getBBox]]} {
        lappend problems "[$inst getName] over [$tile getName]"
      }
    }
    foreach channel $channels {
      lassign $channel name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend problems "[$inst getName] in the channel $name"
      }
    }
  }
  puts "     $cells placed cells"
  set problems
}

# Ports on the spine's ends
set spine_low [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
set spine_high [tcl::mathfunc::min {*}[lmap inst $upper {[$inst getBBox] yMin}]]

proc check_edge {block patterns side spine_low spine_high} {
  set die [$block getDieArea]
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend problems "$name has no pin"
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {[$pin getPlacementStatus] eq "NONE"} {
        lappend problems "$name is not placed"
      } elseif {!$edge || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        lappend problems [format "%s at %.3f %.3f" $name [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  if {!$count} {
    lappend problems "no port matches $patterns"
  }
  puts "     $count ports"
  return $problems
}

check "ports $west_ports on the west edge at the spine" {
  check_edge $block $west_ports west $spine_low $spine_high
}

check "ports $east_ports on the east edge at the spine" {
  check_edge $block $east_ports east $spine_low $spine_high
}

# Routing layers
lassign $signal_layers lowest_layer highest_layer
check "signal routing on M1 to $highest_layer" {
  set problems {}
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $highest_layer] getRoutingLevel]
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  puts "     routing levels $lowest to $highest"
  if {$lowest < 1 || $highest < 1 || $highest > $limit} {
    lappend problems "routing levels $lowest to $highest"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $limit} {
          lappend problems "[$bterm getName] has a pin on [$layer getName]"
        }
      }
    }
  }
  # This check reads the placed database, so routed wiring is outside it.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend problems "[$net getName] is routed, and routed wiring is not checked here"
      break
    }
  }
  set problems
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
