# Tile floorplan and scan check

source [file join [file dirname [info script]] .. flow corr_tile settings.tcl]
source $flow_dir/common/session.tcl

set db_file $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file [file normalize $::env(CHECK_DB)]
}
set failures 0

source [file join [file dirname [info script]] check_common.tcl]

puts "check: reading $db_file"
load_libraries
read_db $db_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization
# Taps are left out, as in the floorplan's sizing of the core.
check "utilization $target_utilization +/- $utilization_tolerance, cells and memories over the core" {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  puts [format "     %.1f um2 over a core of %.1f um2: %.1f%%" \
    $area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    list [format "utilization %.3f" $utilization]
  }
}

# Aspect
check "aspect $target_aspect +/- $aspect_tolerance, height over width, short side on the spine edge" {
  set aspect [expr {$core_height / $core_width}]
  puts [format "     core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
  if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    list [format "aspect %.3f" $aspect]
  }
}

# Ports
check "every signal port on the spine edge" {
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend problems "[$bterm getName] has no pin"
    }
    foreach pin $pins {
      set box [$pin getBBox]
      if {[$pin getPlacementStatus] eq "NONE"} {
        lappend problems "[$bterm getName] is not placed"
      } elseif {[$box yMin] != [$die yMin]} {
        lappend problems [format "%s at %.3f %.3f" [$bterm getName] \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  puts "     $count signal ports"
  set problems
}

# Memories
set memories {}
foreach {name orient} [concat $bank_macros $sample_macros] {
  lappend memories $name $orient
}
check "memories inside the core" {
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $memories [$inst getName]]} {
      lappend problems "[$inst getName] is not in the floorplan settings"
    }
  }
  dict for {name orient} $memories {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
  }
  set problems
}

check "memories do not overlap" {
  set problems {}
  set names [dict keys $memories]
  foreach first $names {
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
      set a [[$block findInst $first] getBBox]
      set b [[$block findInst $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "$first overlaps $second"
      }
    }
  }
  set problems
}

check "memory halos of $macro_halo um clear of cells" {
  set problems {}
  set halo [ord::microns_to_dbu $macro_halo]
  foreach name [dict keys $memories] {
    set box [[$block findInst $name] getBBox]
    set xMin [expr {[$box xMin] - $halo}]
    set yMin [expr {[$box yMin] - $halo}]
    set xMax [expr {[$box xMax] + $halo}]
    set yMax [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $xMax && $xMin < [$cell xMax] && [$cell yMin] < $yMax && $yMin < [$cell yMax]} {
        lappend problems "[$inst getName] in the halo of $name"
      }
    }
  }
  set problems
}

check "memory orientations" {
  set problems {}
  dict for {name orient} $memories {
    set actual [[$block findInst $name] getOrient]
    if {$actual ne $orient} {
      lappend problems "$name is $actual, the floorplan sets $orient"
    }
  }
  set problems
}

# Routing layers
check "signal routing on M1 to M6" {
  set problems {}
  set tech [[ord::get_db] getTech]
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  puts "     routing levels $lowest to $highest"
  if {$lowest < 1 || $highest < 1 || $highest > 6} {
    lappend problems "routing levels $lowest to $highest"
  }
  foreach layer $signal_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 6} {
      lappend problems "settings name $layer"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 6} {
          lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set problems
}

# Scan flops
# The enable may pass through buffers or pairs of inverters on its way from the port.
proc traces_to_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

check "every flop a scan flop with SE on $scan_enable_port" {
  set problems {}
  set scan_prefixes [lmap {plain scan} $scan_twins {set scan}]
  set flops [standard_registers -edge_triggered]
  puts "     [llength $flops] flops"
  foreach latch [standard_registers -level_sensitive] {
    lappend problems "[$latch getName] is a latch"
  }
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    set scan 0
    foreach prefix $scan_prefixes {
      if {[string match ${prefix}* $master]} {
        set scan 1
      }
    }
    if {!$scan} {
      lappend problems "[$inst getName] is a $master"
      continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![traces_to_port $enable $scan_enable_port]} {
      lappend problems "[$inst getName] has SE off $scan_enable_port"
    }
  }
  if {![llength $flops]} {
    lappend problems "no flops found"
  }
  set problems
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
