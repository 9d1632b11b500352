# Layout target check

set script_file [file normalize [info script]]
set project_root [file dirname [file dirname $script_file]]
set results_dir [file join $project_root build targets]
set tile_figures [file join $results_dir tile_figures.txt]
source [file join $project_root scripts check_common.tcl]
set failures 0
set target_count 0

# Judge one target, with its figure on the verdict line
# The body returns the figure and a list of problems, and an error in the body fails the target.
proc target {name body} {
  global target_count
  incr target_count
  if {[catch {uplevel 1 $body} result]} {
    set result [list "no figure" [list "did not run: $result"]]
  }
  lassign $result figure problems
  if {$figure eq ""} {
    lappend problems "no figure was measured"
  }
  check "$name: $figure" {set problems}
}

# Name the stage that a level is read from
proc level_stage {level} {
  set variable TARGETS_[string toupper $level]_STAGE
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return final
}

# Run the tile and then the top, each in a session of its own
# The top reads the cell counts and the measured insertion delay that the tile session writes.
if {![info exists ::env(TARGETS_LEVEL)]} {
  file mkdir $results_dir
  file delete $tile_figures
  set session_limit 1200
  set expected {tile 6 top 8}
  set passed 0
  set problems {}
  foreach level {tile top} {
    puts "targets: $level session started, log in $results_dir/$level.log"
    set ::env(TARGETS_LEVEL) $level
    set log [open [file join $results_dir $level.log] w]
    set command [list timeout $session_limit openroad -no_init -no_splash -threads 2 -exit $script_file]
    if {[catch {open "|$command 2>@1"} session]} {
      lappend problems "$level session did not start: $session"
      close $log
      continue
    }
    set summary ""
    set warnings 0
    while {[gets $session line] >= 0} {
      puts $log $line
      incr warnings [string match {\[WARNING*} $line]
      if {[regexp {^(targets:|PASS |FAIL |     |\[ERROR|Error)} $line]} {
        puts $line
      }
      if {[string match "PASS *" $line]} {
        incr passed
      }
      if {[regexp "^targets: $level session finished, (\\d+) targets, (\\d+) failed" $line -> count failed]} {
        set summary [list $count $failed]
      }
    }
    close $log
    puts "targets: $level session logged $warnings warnings"
    if {[catch {close $session} message options]} {
      set code [lindex [dict get $options -errorcode] end]
      if {$code == 124} {
        lappend problems "$level session timed out after $session_limit s"
      } else {
        lappend problems "$level session ended with status $code"
      }
    }
    if {$summary eq ""} {
      lappend problems "$level session did not finish"
    } elseif {[lindex $summary 0] != [dict get $expected $level]} {
      lappend problems "$level session judged [lindex $summary 0] targets, not [dict get $expected $level]"
    } elseif {[lindex $summary 1] > 0} {
      lappend problems "$level session failed [lindex $summary 1] targets"
    }
  }

  # Give the verdict
  set total [tcl::mathop::+ {*}[dict values $expected]]
  set development {}
  foreach level {tile top} {
    if {[level_stage $level] ne "final"} {
      lappend development "$level from [level_stage $level].odb"
    }
  }
  foreach problem $problems {
    puts "targets: $problem"
  }
  if {[llength $development]} {
    puts "targets: DEVELOPMENT RUN ([join $development {, }]), not a check of the final layouts"
  }
  if {[llength $problems] || $passed != $total} {
    puts "targets: FAIL, $passed of $total targets passed"
    exit 1
  }
  puts "targets: PASS, $passed of $total targets passed"
  exit 0
}

# Open the level's settings
set level $::env(TARGETS_LEVEL)
fconfigure stdout -buffering line
set design [dict get {tile corr_tile top corr_array} $level]
source [file join $project_root flow $design settings.tcl]
source [file join $flow_dir common session.tcl]
if {$level eq "top"} {
  source [file join $flow_dir corr_array load.tcl]
}

# Choose the database and its parasitics
set stage [level_stage $level]
set db_file [file join $build_dir $stage.odb]
set override TARGETS_[string toupper $level]_DB
if {[info exists ::env($override)]} {
  set db_file [file normalize $::env($override)]
  puts "targets: $level database named by $override"
}
set spef_file [file join $build_dir final.spef]
if {$stage ne "final"} {
  puts "targets: ************************************************************"
  puts "targets: DEVELOPMENT RUN: $level read from $stage.odb with placement"
  puts "targets: parasitics, not from final.odb and final.spef"
  puts "targets: ************************************************************"
}

# Stop at a missing input
target "$level inputs" {
  set inputs [list $db_file]
  if {$stage eq "final"} {
    lappend inputs $spef_file
  }
  if {$level eq "top"} {
    lappend inputs {*}[dict values $tile_libs] [file join $tile_dir insertion.txt]
  }
  set problems {}
  foreach file $inputs {
    if {![file exists $file]} {
      lappend problems "$file is missing"
    }
  }
  if {![llength $problems] && $stage eq "final" && ![info exists ::env($override)]
      && [file mtime $spef_file] < [file mtime $db_file]} {
    lappend problems "[file tail $spef_file] is older than [file tail $db_file]"
  }
  list [join [lmap file $inputs {file tail $file}] ", "] $problems
}
if {$failures} {
  puts "targets: $level session finished, $target_count targets, $failures failed"
  exit 1
}

# Load the layout at both corners
puts "targets: reading $db_file"
if {$level eq "tile"} {
  load_libraries
} else {
  puts "targets: tile views from $tile_dir"
  load_top_libraries
}
read_db $db_file
source [file join $platform_dir setRC.tcl]
if {$stage eq "final"} {
  foreach corner [dict keys $corners] {
    puts "targets: reading $spef_file at the $corner corner"
    read_spef -corner $corner $spef_file
  }
} else {
  # Weigh the wires as the clock tree stage does
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists signal_wire_layer]} {
    set_wire_rc -signal -layer $signal_wire_layer
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Drive the tile's clk port with the top's trunk buffer
# The SDC's BUFx2 on every input gives the root buffers a slower edge than the trunk gives them in the
# array, and that adds about 20 ps to the insertion at the slow corner.
if {$level eq "tile"} {
  set_driving_cell -lib_cell $clock_root_buffer -pin Y [get_ports clk]
}
sta::worst_slack -max
sta::worst_slack -min
set block [ord::get_db_block]

# Count the standard cells by threshold flavor
# Fillers and decaps (CORE_SPACER), taps and end caps, and macros are counted apart from the cells.
proc count_cells {block} {
  set counts [dict create cells 0 area 0.0 L 0 R 0 SL 0 macros 0 macro_area 0.0 fillers 0 taps 0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fillers
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict incr counts taps
    } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts cells
      dict incr counts $flavor
      dict set counts area [expr {[dict get $counts area] + $area}]
    } else {
      dict lappend counts unknown "[$inst getName] is a [$master getName] of class $type"
    }
  }
  puts [format "targets: %d cells (LVT %d, RVT %d, SLVT %d, %.1f um2), %d macros, %d fillers and decaps, %d taps" \
    [dict get $counts cells] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [dict get $counts area] [dict get $counts macros] [dict get $counts fillers] [dict get $counts taps]]
  return $counts
}

# Judge an SLVT share
# A cell of no known flavor fails the share, since it cannot be placed on either side of the count.
set slvt_limit 32
proc slvt_target {name slvt cells unknown} {
  global slvt_limit
  target "$name at most $slvt_limit%" {
    set share [expr {100.0 * $slvt / $cells}]
    set problems [lrange $unknown 0 9]
    if {$share > $slvt_limit} {
      lappend problems [format "%.2f%% is above the limit" $share]
    }
    list [format "%.1f%% (%d of %d cells)" $share $slvt $cells] $problems
  }
}

# Give the rising clk arrival at a pin for each corner, midway between early and late, in ps
proc corner_arrivals {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock pin not found"
  }
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      set pattern {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (\w+)\)}
      if {![regexp $pattern $tag -> corner clock edge kind]} {
        $paths finish
        error "unparsed arrival tag '$tag' at [get_full_name $pin]"
      }
      if {$clock ne "clk" || $edge ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        $paths finish
        error "clk is not propagated at [get_full_name $pin]"
      }
      dict lappend times $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set arrivals [dict create]
  foreach corner [dict keys $::corners] {
    if {![dict exists $times $corner]} {
      error "no clk arrival at [get_full_name $pin] at the $corner corner"
    }
    set values [dict get $times $corner]
    dict set arrivals $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrivals
}

# Map the database names of the registers on clk to their timing cells
# The timing names of the top carry its hierarchy, so the database names are taken from each cell.
proc clock_registers {} {
  set registers [dict create]
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $cell
    }
  }
  return $registers
}

# Find the clock pin of a register
proc register_clock {registers name} {
  if {![dict exists $registers $name]} {
    error "$name is not a register on clk"
  }
  set pin [[dict get $registers $name] find_pin CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    error "$name has no CLK pin"
  }
  return $pin
}

# Sum the row area
proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

if {$level eq "tile"} {
  set counts [count_cells $block]

  # SLVT share
  slvt_target "tile SLVT share" [dict get $counts SL] [dict get $counts cells] [dict get $counts unknown]

  # Utilization
  # The ceiling is the utilization at which the cells would fill the rows to the placement density. Past it,
  # the tree and repair buffers have packed the rows more densely than the placer was allowed to.
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set rows [row_area $block]
  target "tile utilization, cells and memories over the core" {
    set used [expr {[dict get $counts area] + [dict get $counts macro_area]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set ceiling [expr {100.0 * ($place_density * $rows + [dict get $counts macro_area]) / $core_area}]
    set problems {}
    if {$utilization > $ceiling} {
      lappend problems [format "%.1f%% is above the ceiling" $utilization]
    }
    list [format "%.1f%% (planned %.0f%% at floorplan, ceiling %.1f%% at a row density of %.2f)" \
      $utilization [expr {100 * $target_utilization}] $ceiling $place_density] $problems
  }

  # Aspect
  target "tile aspect $target_aspect +/- $aspect_tolerance, short side on the spine edge" {
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set aspect [expr {$height / $width}]
    set problems {}
    if {abs($aspect - $target_aspect) > $aspect_tolerance} {
      lappend problems [format "aspect %.3f is outside the range" $aspect]
    }
    if {$width > $height} {
      lappend problems "the spine edge is the long side"
    }
    list [format "%.3f (core %.2f x %.2f um)" $aspect $width $height] $problems
  }

  # Ports on the spine edge
  target "tile signal ports on the spine (bottom) edge" {
    set bottom [[$block getDieArea] yMin]
    set ports 0
    set problems {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr ports
      set placed [lmap pin [$bterm getBPins] {
        expr {[$pin getPlacementStatus] ne "NONE" && [[$pin getBBox] yMin] == $bottom}
      }]
      if {![llength $placed] || 0 in $placed} {
        lappend problems "[$bterm getName] is off the bottom edge"
      }
    }
    list [format "%d of %d ports" [expr {$ports - [llength $problems]}] $ports] $problems
  }

  # Clock at the port registers
  # The plan gives no skew budget among the port registers, so the spread is held to 50 ps. The insertion
  # handed to the top is taken from the inputs of the root buffers, because the SDC's driving cell on the
  # clk port adds a delay that the top's own tree replaces.
  set spread_limit 50.0
  target "tile clock spread at the port registers at most $spread_limit ps" {
    puts "targets: tracing the port registers"
    set registers [port_registers]
    if {![llength $registers]} {
      error "no port registers found"
    }
    set core_registers [clock_registers]
    set port_arrival [corner_arrivals [sta::find_pin clk]]
    set root_arrivals [dict create]
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict for {corner arrival} [corner_arrivals $pin] {
        dict lappend root_arrivals $corner $arrival
      }
    }
    set insertion [dict create]
    foreach inst $registers {
      dict for {corner arrival} [corner_arrivals [register_clock $core_registers [$inst getName]]] {
        dict lappend insertion $corner [expr {$arrival - [dict get $port_arrival $corner]}]
      }
    }
    set figures {}
    set problems {}
    dict for {corner values} $insertion {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set roots [dict get $root_arrivals $corner]
      set root [expr {[tcl::mathop::+ {*}$roots] / [llength $roots]}]
      puts [format "targets: %s corner, port registers %.1f ps mean, %.1f to %.1f ps after the clk port" \
        $corner $mean $low $high]
      puts [format "targets: %s corner, port registers %.1f ps mean after the %d root buffer inputs" \
        $corner [expr {$mean - $root}] [llength $roots]]
      dict set insertion_means $corner [expr {$mean - $root}]
      lappend figures [format "%s %.1f ps" $corner [expr {$high - $low}]]
      if {$high - $low > $spread_limit} {
        lappend problems [format "%.1f ps at the %s corner" [expr {$high - $low}] $corner]
      }
    }
    list "[join $figures {, }] over [llength $registers] registers" $problems
  }

  # Hand the cell counts and the insertion delay to the top session
  if {[info exists insertion_means]} {
    set stream [open $tile_figures w]
    puts $stream "database $db_file"
    puts $stream "cells [dict get $counts cells]"
    puts $stream "slvt [dict get $counts SL]"
    dict for {corner mean} $insertion_means {
      puts $stream [format "insertion %s %.1f" $corner $mean]
    }
    close $stream
    puts "targets: tile figures in $tile_figures"
  }
} else {
  set counts [count_cells $block]

  # Tiles, upper row first
  set tile_names {}
  for {set index 0} {$index < 2 * $tile_columns} {incr index} {
    lappend tile_names $tile_instance$index
  }
  set wanted [lmap name $tile_names {list $name $tile_master}]
  set found [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    list [$inst getName] [[$inst getMaster] getName]
  }]
  if {[lsort $found] ne [lsort $wanted]} {
    error "the macros are [lsort $found], not the tiles $wanted"
  }
  set tiles [lmap name $tile_names {$block findInst $name}]

  # SLVT share of the top's own cells
  slvt_target "top SLVT share of its own cells" [dict get $counts SL] [dict get $counts cells] \
    [dict get $counts unknown]

  # Spine utilization
  # Every row of the top lies in the spine. The ceiling is the placement density, as in the tile.
  target "top utilization of the spine rows" {
    set rows [row_area $block]
    set utilization [expr {100.0 * [dict get $counts area] / $rows}]
    set problems {}
    if {$utilization > 100 * $place_density} {
      lappend problems [format "%.1f%% is above the ceiling" $utilization]
    }
    list [format "%.1f%% (%.0f of %.0f um2, ceiling %.0f%%)" $utilization [dict get $counts area] $rows \
      [expr {100 * $place_density}]] $problems
  }

  # Tile outlines in microns
  set outlines [dict create]
  foreach inst $tiles {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set outlines [$inst getName] [lmap value $edges {microns $value}]
  }

  # Channels
  target "top channels between tiles in a row at most $channel_limit um" {
    set widths {}
    set problems {}
    foreach row [list [lrange $tiles 0 $tile_columns-1] [lrange $tiles $tile_columns end]] {
      set names [lmap inst $row {$inst getName}]
      set row_boxes [lsort -real -index 1 [lmap name $names {list $name {*}[dict get $outlines $name]}]]
      foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
        if {[lindex $west 2] != [lindex $east 2]} {
          lappend problems "[lindex $west 0] and [lindex $east 0] are not in one row"
        }
        set width [expr {[lindex $east 1] - [lindex $west 3]}]
        lappend widths $width
        puts [format "targets: channel %s to %s %.3f um" [lindex $west 0] [lindex $east 0] $width]
        if {$width > $channel_limit} {
          lappend problems [format "%s to %s is %.3f um" [lindex $west 0] [lindex $east 0] $width]
        }
      }
    }
    list [format "widest %.3f um of %d" [tcl::mathfunc::max {*}$widths] [llength $widths]] $problems
  }

  target "top tiles inside the die without overlap" {
    set box [$block getDieArea]
    set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    set problems {}
    set names [dict keys $outlines]
    foreach name $names {
      lassign [dict get $outlines $name] x0 y0 x1 y1
      if {$x0 < [lindex $die 0] || $y0 < [lindex $die 1] || $x1 > [lindex $die 2] || $y1 > [lindex $die 3]} {
        lappend problems "$name leaves the die"
      }
      foreach other [lrange $names [lsearch $names $name]+1 end] {
        lassign [dict get $outlines $other] u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          lappend problems "$name overlaps $other"
        }
      }
    }
    set size [format "%.1f x %.1f um" [microns [$box dx]] [microns [$box dy]]]
    list "[llength $tiles] tiles in a die of $size" $problems
  }

  target "top lower row mirrored $lower_orientation, upper row $upper_orientation" {
    set problems {}
    foreach inst $tiles {
      set wanted [expr {[lsearch $tiles $inst] < $tile_columns ? $upper_orientation : $lower_orientation}]
      if {[$inst getOrient] ne $wanted} {
        lappend problems "[$inst getName] is [$inst getOrient], not $wanted"
      }
    }
    list [join [lmap inst $tiles {$inst getOrient}] " "] $problems
  }

  # Read the tile session's figures
  # The targets above need none of them, so they are judged even when the tile session failed. Every line
  # is read, and a line of any other form stops the run.
  set tile [dict create]
  if {![file exists $tile_figures]} {
    error "the tile figures $tile_figures are missing, so the tile session did not finish"
  }
  set stream [open $tile_figures]
  foreach line [split [string trim [read $stream]] \n] {
    if {[regexp {^(database) (\S+)$} $line -> key value]
        || [regexp {^(cells|slvt) (\d+)$} $line -> key value]} {
      dict set tile $key $value
    } elseif {[regexp {^insertion (\w+) (-?[\d.]+)$} $line -> corner value]} {
      dict set tile insertion $corner $value
    } else {
      close $stream
      error "unparsed line in $tile_figures: $line"
    }
  }
  close $stream
  puts "targets: tile figures from [dict get $tile database]"

  # SLVT share of the whole array
  set tile_count [llength $tiles]
  slvt_target "array SLVT share, top and $tile_count tiles" \
    [expr {[dict get $counts SL] + $tile_count * [dict get $tile slvt]}] \
    [expr {[dict get $counts cells] + $tile_count * [dict get $tile cells]}] [dict get $counts unknown]

  # Clock balance of the top against the tiles
  # The port budgets count from one mean arrival on both sides of the tile pins, so an offset between the
  # trees moves time across the tile boundary. It is held to the 30 ps of the clk setup uncertainty.
  set balance_limit 30.0
  target "top clock balance against each tile at most $balance_limit ps" {
    set core_registers [clock_registers]

    # Find the registers behind the ports and those facing the tiles
    puts "targets: tracing the port registers"
    set facing_ports {}
    foreach inst [port_registers] {
      if {[dict exists $core_registers [$inst getName]]} {
        lappend facing_ports [$inst getName]
      }
    }
    puts "targets: tracing the registers facing the tiles"
    set inward {}
    set outward {}
    foreach inst $tiles {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[regexp {^(scan_|test_mode|clk$)} [get_property $pin lib_pin_name]]} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          lappend inward $pin
        } else {
          lappend outward $pin
        }
      }
    }
    set facing_tiles {}
    foreach cell [concat [get_fanin -to $inward -startpoints_only -only_cells -flat] \
        [get_fanout -from $outward -endpoints_only -only_cells -flat]] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $core_registers $name]} {
        lappend facing_tiles $name
      }
    }
    set facing_tiles [lsort -unique $facing_tiles]
    if {![llength $facing_ports] || ![llength $facing_tiles]} {
      error "[llength $facing_ports] registers behind the ports and [llength $facing_tiles] facing the tiles"
    }

    # Average the top's arrival per corner
    set registers [lsort -unique [concat $facing_ports $facing_tiles]]
    set arrivals [dict create]
    foreach name $registers {
      dict for {corner arrival} [corner_arrivals [register_clock $core_registers $name]] {
        dict lappend arrivals $corner $arrival
      }
    }
    set top_mean [dict map {corner values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    puts [format "targets: %d top registers, %d behind the ports and %d facing the tiles" \
      [llength $registers] [llength $facing_ports] [llength $facing_tiles]]

    # Read the insertion delay of the tile views
    # The top is timed and balanced with these views, so a view more than 10 ps away from the tile layout,
    # the tolerance of the top's balancing, fails the target.
    set view_tolerance 10.0
    set insertion_file [file join $tile_dir insertion.txt]
    set view_insertion [dict create]
    set stream [open $insertion_file]
    foreach line [split [string trim [read $stream]] \n] {
      if {[string match "#*" $line]} {
        continue
      }
      if {![regexp {^(\w+)\s+-?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+$} $line -> corner mean]} {
        close $stream
        error "unparsed line in $insertion_file: $line"
      }
      dict set view_insertion $corner $mean
    }
    close $stream
    set problems {}
    foreach corner [dict keys $corners] {
      set view [dict get $view_insertion $corner]
      set layout [dict get $tile insertion $corner]
      puts [format "targets: tile insertion at the %s corner, %.1f ps in the views, %.1f ps in the layout" \
        $corner $view $layout]
      if {abs($view - $layout) > $view_tolerance} {
        lappend problems [format "the views' insertion is %+.1f ps off the layout at the %s corner" \
          [expr {$view - $layout}] $corner]
      }
    }

    # Compare each tile's port registers with the top's
    set worst 0.0
    foreach inst $tiles {
      set pin_arrival [corner_arrivals [sta::find_pin [$inst getName]/clk]]
      set line {}
      foreach corner [dict keys $corners] {
        set insertion [dict get $view_insertion $corner]
        set tile_mean [expr {[dict get $pin_arrival $corner] + $insertion}]
        set offset [expr {[dict get $top_mean $corner] - $tile_mean}]
        lappend line [format "%s: top %.1f, clk pin %.1f + %.1f, offset %+.1f ps" $corner \
          [dict get $top_mean $corner] [dict get $pin_arrival $corner] $insertion $offset]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
        if {abs($offset) > $balance_limit} {
          lappend problems [format "%s %+.1f ps at the %s corner" [$inst getName] $offset $corner]
        }
      }
      puts "targets: [$inst getName] [join $line {; }]"
    }
    list [format "worst offset %+.1f ps" $worst] $problems
  }
}

puts "targets: $level session finished, $target_count targets, $failures failed"
if {$failures} {
  exit 1
}
