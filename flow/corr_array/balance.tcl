# corr_array clock balance

# Read the tile's insertion delay to its port registers
# The mean over the tile's port registers is what the top's port registers are balanced against.
set insertion_file [file join $tile_dir insertion.txt]
set tile_insertion [dict create]
if {![file exists $insertion_file]} {
  error "tile insertion delays $insertion_file are missing"
}
set stream [open $insertion_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(slow|fast|typical)\s+\S+\s+(\S+)} $line -> corner port_mean]} {
    dict set tile_insertion $corner $port_mean
  }
}
close $stream
foreach corner {slow fast} {
  if {![dict exists $tile_insertion $corner]} {
    error "$insertion_file gives no $corner insertion"
  }
  puts [format "balance: tile port registers %.1f ps after the tile's clk pin at the %s corner" \
    [dict get $tile_insertion $corner] $corner]
}

# Give the mean early and late arrival of the rising clock at a set of pins
# With both corners loaded, the early arrival is the fast corner's and the late one the slow corner's.
proc mean_arrival {pins} {
  sta::worst_slack -max
  sta::worst_slack -min
  set early 0.0
  set late 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set first [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set last [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$first eq "NULL" || $last eq "NULL"} {
      continue
    }
    set early [expr {$early + [sta::time_sta_ui [$first arrival]]}]
    set late [expr {$late + [sta::time_sta_ui [$last arrival]]}]
    incr count
  }
  if {!$count} {
    error "no clock arrival at [llength $pins] pins"
  }
  list [expr {$early / $count}] [expr {$late / $count}] $count
}

# Mark the registers behind the ports
# Hold repair later puts buffer chains behind the ports, which the search would no longer see through, so
# the set found before repair is kept in the database for the later stages.
proc mark_port_registers {} {
  foreach inst [port_registers] {
    odb::dbBoolProperty_create $inst port_register 1
  }
}

# Find the clock pins of the marked registers and of the tiles
# The registers are matched by their database names, since the timing names of the kept hierarchy differ.
proc port_register_clocks {} {
  set core [dict create]
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    dict set core [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst port_register] ne "NULL" && [dict exists $core [$inst getName]]} {
      lappend pins [[dict get $core [$inst getName]] find_pin CLK]
    }
  }
  if {![llength $pins]} {
    error "no port registers are marked"
  }
  return $pins
}
proc tile_clock_pins {} {
  global tile_instance tile_columns
  set pins {}
  for {set index 0} {$index < 2 * $tile_columns} {incr index} {
    lappend pins [get_pins $tile_instance$index/clk]
  }
  return $pins
}

# Report the balance of the top's port registers against the tiles' port registers
proc report_balance {label} {
  global tile_insertion
  set tile_pins [tile_clock_pins]
  foreach pin $tile_pins {
    lassign [mean_arrival [list $pin]] early late
    puts [format "%s: clk at %-14s early %.1f ps, late %.1f ps" $label [get_full_name $pin] $early $late]
  }
  lassign [mean_arrival [port_register_clocks]] top_early top_late count
  lassign [mean_arrival $tile_pins] tile_early tile_late
  set fast [dict get $tile_insertion fast]
  set slow [dict get $tile_insertion slow]
  puts [format "%s: %d top port registers early %.1f ps, late %.1f ps" $label $count $top_early $top_late]
  puts [format "%s: tile port registers early %.1f + %.1f ps, late %.1f + %.1f ps" $label \
    $tile_early $fast $tile_late $slow]
  set offsets [list [expr {$top_early - $tile_early - $fast}] [expr {$top_late - $tile_late - $slow}]]
  puts [format "%s: top minus tile port registers %.1f ps early, %.1f ps late" $label {*}$offsets]
  foreach corner {slow fast} {
    puts [format "%s: mean clk arrival over the top's registers at the %s corner %.1f ps" \
      $label $corner [mean_clock_arrival clk $corner]]
  }
  return $offsets
}

# Insert delay buffers in front of a tree's root
# The late offset is the one the setup budgets see at the slow corner.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 40
set clock_balance_tolerance 10.0
proc delay_root {root name count} {
  global clock_delay_buffer
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$root getName]/A] \
      -buffer_name ${name}_$index
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
  }
  return $root
}

# Guess how many delay buffers make up a gap, from the delay that one buffer added last time
set buffer_delay 25.0
proc buffers_for {gap} {
  global buffer_delay
  set delay [expr {min(60.0, max(5.0, $buffer_delay))}]
  expr {max(1, int(round($gap / $delay)))}
}

# Find the buffers that drive the tiles' clk pins, column by column
proc column_drivers {} {
  global block tile_instance tile_columns memory_clock_pin
  set drivers {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    set net [[[$block findInst $tile_instance$column] findITerm $memory_clock_pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

# Even out the columns
# The columns nearer the port are delayed until their tiles' pins see the late arrival of the farthest one.
# The refresh command brings the parasitics up to date after each step.
proc balance_columns {label refresh} {
  global tile_columns tile_instance memory_clock_pin clock_delay_limit clock_balance_tolerance buffer_delay
  set column_heads [column_drivers]
  set added [lrepeat $tile_columns 0]
  set previous {}
  set best_spread ""
  set stalls 0
  for {set step 0} {$step < $clock_delay_limit} {incr step} {
    eval $refresh
    set lates {}
    for {set column 0} {$column < $tile_columns} {incr column} {
      lassign [mean_arrival [list [get_pins $tile_instance$column/$memory_clock_pin]]] early late
      lappend lates $late
    }
    foreach late $lates before $previous count $added {
      if {$before ne "" && $count > 0} {
        set buffer_delay [expr {($late - $before) / $count}]
      }
    }
    set latest [tcl::mathfunc::max {*}$lates]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
    puts "$label: column step $step, late arrival [lmap late $lates {format %.1f $late}] ps"
    # Stop when two steps in a row have not narrowed the spread: the columns then only alternate, as they
    # did for 40 steps in a trial on global routes.
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set stalls 0
    } elseif {[incr stalls] >= 2} {
      puts [format "%s: columns stay %.1f ps apart (best %.1f ps), the balance stops" $label $spread $best_spread]
      return
    }
    set added {}
    for {set column 0} {$column < $tile_columns} {incr column} {
      set gap [expr {$latest - [lindex $lates $column]}]
      # A buffer that would overshoot by more than it corrects makes the columns alternate for ever.
      if {$gap > max($clock_balance_tolerance, $buffer_delay / 2)} {
        set count [buffers_for $gap]
        lset column_heads $column \
          [delay_root [lindex $column_heads $column] clk_tiles_c${column}_${label}_delay$step $count]
        lappend added $count
      } else {
        lappend added 0
      }
    }
    if {[tcl::mathop::+ {*}$added] == 0} {
      return
    }
    set previous $lates
  }
  error "the columns are still apart after $step steps"
}

# Balance the top's port registers against the tiles' port registers
# Delay buffers go in front of the root of whichever side is early, until the late offset is within
# half a buffer's delay.
proc balance_sides {label refresh} {
  global block clock_delay_limit clock_balance_tolerance buffer_delay
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_tiles* [$inst getName]]} {
      set trunk_head $inst
    } else {
      set register_head $inst
    }
  }
  set previous ""
  for {set step 0} {$step < $clock_delay_limit} {incr step} {
    eval $refresh
    lassign [report_balance "$label: balance step $step"] early late
    if {$previous ne ""} {
      set buffer_delay [expr {abs($late - $previous) / $count}]
    }
    # Stop once a further buffer would overshoot by more than it corrects, or the two sides alternate for ever.
    if {abs($late) <= max($clock_balance_tolerance, $buffer_delay / 2)} {
      return
    }
    set count [buffers_for [expr {abs($late)}]]
    if {$late < 0} {
      set register_head [delay_root $register_head clk_regs_${label}_delay$step $count]
    } else {
      set trunk_head [delay_root $trunk_head clk_tiles_${label}_delay$step $count]
    }
    set previous $late
  }
  error "the trees are still $late ps apart after $step delay buffers"
}

# Group register pins by place: each pin joins the first group whose first pin lies within the span in both
# directions, in um, and starts a group of its own otherwise. Pins are taken from west to east.
proc group_by_place {sinks span} {
  set limit [ord::microns_to_dbu $span]
  set placed {}
  foreach sink $sinks {
    lassign [[[lindex $sink 0] getInst] getLocation] x y
    lappend placed [list $x $y $sink]
  }
  set groups {}
  set seeds {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y sink
    set found -1
    for {set index 0} {$index < [llength $seeds]} {incr index} {
      lassign [lindex $seeds $index] seed_x seed_y
      if {abs($x - $seed_x) <= $limit && abs($y - $seed_y) <= $limit} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend seeds [list $x $y]
      lappend groups [list $sink]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $sink]]
    }
  }
  return $groups
}

# The slow registers of one leaf that lie within this span of each other, in um, share a new leaf buffer. In
# the fourth pass one buffer at the centre of six registers, four at x = 335 um and two at x = 544 um, left the
# two far ones at 132.6 ps of clock slew at TT once extracted.
set split_group_span 40.0

# Split the leaf nets whose far registers see a slow clock edge
# The second pass left four register clock pins in the scheduler at 78.9 ps at the typical corner, over the
# 60 ps limit. For each leaf net with register clock pins over the target at the slow corner, those registers
# move to a new buffer of the leaf buffer's own master, placed at their centre. Beside the leaf buffer, the
# new buffer is fed from the leaf buffer's input, so that the registers stay at the same depth of the tree;
# in series, it is fed from the leaf net itself by the resizer's own insertion, which the estimates on the
# global routes follow (a buffer made beside them in the database left the parasitics inconsistent, EST-0104,
# at the next repair). The caller legalizes and refreshes the routes.
proc split_slow_leaves {label target how} {
  global block split_group_span
  sta::worst_slack -max
  set slow [dict create]
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    # The tiles' clk pins are judged by the column balance, not here.
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    incr count
    set net [$iterm getNet]
    dict lappend slow [$net getName] [list $iterm $pin]
  }
  puts [format "%s: %d register clock pins over %.1f ps at the slow corner, worst %.1f ps" \
    $label $count $target $worst]
  set split 0
  dict for {net_name iterms} $slow {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "$label: $net_name is not driven by a buffer, left as it is"
      continue
    }
    # Registers far apart get a buffer for each group, so that none stays at the end of a long wire.
    set groups [group_by_place $iterms $split_group_span]
    set group_index 0
    foreach group $groups {
      set suffix [expr {[llength $groups] > 1 ? "_[incr group_index]" : ""}]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [[[lindex $sink 0] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name [string map {\\ {} / _ \[ _ \] _ . _} $net_name]_split_$label$suffix
      if {$how eq "beside"} {
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
        set new_net [odb::dbNet_create $block clknet_$name]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $new_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $new_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      } else {
        insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [lmap sink $group {lindex $sink 1}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_$name \
          -net_name clknet_$name
      }
      puts [format "%s: %d registers of %s moved to clkbuf_%s %s the leaf buffer" $label [llength $group] \
        $net_name $name [expr {$how eq "beside" ? "beside" : "after"}]]
    }
    incr split
  }
  return $split
}

# Report how far each port register is clocked from their mean, late arrival at the slow corner
# The sign-off's port skew holds each register on a port path to the specification's limit from the mean of
# them all.
# Returns the pins clocked later than the mean by more than the tolerance, with their offsets, latest first.
set port_skew_limit 50.0
# Port registers clocked later than their mean by more than this at the slow corner, in ps, are counted and
# listed apart in the report.
set port_skew_tolerance 20.0
# Port registers later than this get a new leaf, in ps.
set rehang_tolerance 30.0
proc report_port_skew {label tolerance} {
  global port_skew_limit
  sta::worst_slack -max
  set arrivals {}
  foreach pin [port_register_clocks] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $pin [sta::time_sta_ui [$path arrival]]]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / $count}]
  set offsets [lsort -real -decreasing -index 1 \
    [lmap entry $arrivals {list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]}]]
  set late {}
  set over_limit 0
  foreach entry $offsets {
    if {abs([lindex $entry 1]) > $port_skew_limit} {
      incr over_limit
    }
    if {[lindex $entry 1] > $tolerance} {
      lappend late $entry
    }
  }
  puts [format "%s: %d port registers, mean late arrival %.1f ps, offsets %+.1f to %+.1f ps; %d over %.1f ps late, %d beyond %.1f ps" \
    $label $count $mean [lindex $offsets end 1] [lindex $offsets 0 1] [llength $late] $tolerance \
    $over_limit $port_skew_limit]
  foreach entry [concat [lrange $offsets 0 5] [lrange $offsets end-2 end]] {
    puts [format "%s:   %+.1f ps at %s" $label [lindex $entry 1] [get_full_name [lindex $entry 0]]]
  }
  return $late
}

# Tell whether a clock net lies behind anything but buffers on its way up to a port
proc clock_net_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 1
}

# Give the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Give the spread of the port registers' clock arrivals about their mean, at both corners as below, and
# their excess: the sum over both corners and every port register of its distance from the mean beyond a
# tolerance, in ps
proc port_skew_excess {tolerance} {
  sta::worst_slack -max
  sta::worst_slack -min
  set pins [port_register_clocks]
  set spread 0.0
  set excess 0.0
  foreach min_max {max min} {
    set arrivals {}
    foreach pin $pins {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
      if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach arrival $arrivals {
      set offset [expr {abs($arrival - $mean)}]
      set spread [expr {max($spread, $offset)}]
      set excess [expr {$excess + max(0.0, $offset - $tolerance)}]
    }
  }
  return [list $spread $excess]
}

# Give the largest distance of a port register's clock arrival from their mean
# The sign-off holds the port registers to the limit at every corner, and in the fifth pass the fast corner
# read 1.9 ps more than the slow one, so both are judged: the late arrivals at the slow corner and the early
# ones, with both corners loaded, at the fast corner.
proc port_skew_spread {} {
  return [lindex [port_skew_excess 0.0] 0]
}

# Move registers to a new leaf buffer fed from a given net, and back
proc hang_leaf {name master feed iterms x y} {
  global block
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set new_net [odb::dbNet_create $block clknet_$name]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc unhang_leaf {buffer old_net iterms} {
  set new_net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

# Hang the late port registers on a branch that reaches their neighbours on time
# For each leaf net that clocks port registers more than the tolerance after the mean, the late registers move
# to a new buffer of their leaf buffer's master, placed at their centre and fed from the net that feeds the leaf
# buffer of a nearby register clocked close to the mean. The new buffer then repeats that register's last
# stage. Only registers and donors whose whole path up to the clk port is buffers are moved or used, so that
# no register changes its clock gate. The caller legalizes.
# A new buffer also loads its feed net, which delays every register below that net. In the fifth pass four of
# the clock-tree stage's five new buffers hung on one feed net whose loads lay 86 um from its driver, and the
# readout's registers below it ended 53.4 ps after the mean at sign-off. With a refresh command, each group
# therefore tries the feed nets of its best donors, up to rehang_candidates of them, each timed with the
# parasitics that the command brings up to date, and keeps the one that leaves the narrowest spread of the port
# registers at both corners, if that is narrower than without a new buffer. Without one, the best donor is
# taken, as the ECO stage does, which judges all its new buffers together.
# Judged by the spread alone, a group could not move while another group stood as late: in the seventh pass the
# registers of four leaves stood 76.9 to 77.5 ps after the mean, and no single move narrowed the spread, so all
# stayed. A feed net is therefore taken when it lowers the excess over the tolerance, summed over the port
# registers at both corners, by at least a picosecond, and widens the spread by no more than half of one.
set rehang_radius 80.0
set rehang_candidates 6
proc rehang_late_registers {label tolerance {refresh ""}} {
  global block rehang_radius rehang_candidates
  set late_pins [report_port_skew $label $tolerance]
  if {![llength $late_pins]} {
    return 0
  }
  # The mean of the port registers, from the report's offsets
  set mean ""
  foreach pin [port_register_clocks] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # Every register clock pin on an ungated branch, with its place and late arrival
  set donors {}
  set gated [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set leaf [net_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set feed [[$leaf findITerm A] getNet]
    if {![dict exists $gated [$feed getName]]} {
      dict set gated [$feed getName] [clock_net_gated $feed]
    }
    if {[dict get $gated [$feed getName]] || [llength [$feed getBTerms]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend donors [list $feed [$leaf getMaster] $x $y [sta::time_sta_ui [$path arrival]] [$net getName]]
  }
  # Group the late registers by their leaf net
  set leaves [dict create]
  foreach entry $late_pins {
    set iterm [sta::sta_to_db_pin [lindex $entry 0]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set moved 0
  dict for {net_name iterms} $leaves {
    set net [$block findNet $net_name]
    if {[clock_net_gated $net]} {
      puts "$label: $net_name lies behind a clock gate, its registers stay"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    # Donors are ranked by their arrival's distance from the mean, a picosecond counted as 5 um, plus their
    # distance from the late registers; the best donor of each feed net is a candidate.
    set scored {}
    foreach donor $donors {
      lassign $donor feed master donor_x donor_y arrival donor_net
      if {$donor_net eq $net_name} {
        continue
      }
      set distance [expr {hypot($donor_x - $x, $donor_y - $y) / 1000.0}]
      if {$distance > $rehang_radius} {
        continue
      }
      lappend scored [list [expr {5.0 * abs($arrival - $mean) + $distance}] $donor]
    }
    set candidates {}
    set feeds [dict create]
    foreach entry [lsort -real -index 0 $scored] {
      set feed_name [[lindex $entry 1 0] getName]
      if {![dict exists $feeds $feed_name]} {
        dict set feeds $feed_name 1
        lappend candidates [lindex $entry 1]
      }
    }
    if {![llength $candidates]} {
      puts "$label: no register within $rehang_radius um of $net_name's late registers is on time, they stay"
      continue
    }
    set name [string map {\\ {} / _ \[ _ \] _ . _} $net_name]_rehang_$label
    set best [lindex $candidates 0]
    if {$refresh ne ""} {
      eval $refresh
      lassign [port_skew_excess $tolerance] spread excess
      set best ""
      set best_excess [expr {$excess - 1.0}]
      foreach donor [lrange $candidates 0 [expr {$rehang_candidates - 1}]] {
        lassign $donor feed master
        set buffer [hang_leaf $name $master $feed $iterms $x $y]
        eval $refresh
        lassign [port_skew_excess $tolerance] trial trial_excess
        unhang_leaf $buffer $net $iterms
        puts [format "%s:   %s's registers fed from %s: spread %.1f ps, excess %.1f ps, against %.1f and %.1f ps\
          as they are" $label $net_name [$feed getName] $trial $trial_excess $spread $excess]
        if {$trial <= $spread + 0.5 && $trial_excess < $best_excess} {
          set best $donor
          set best_excess $trial_excess
        }
      }
      if {$best eq ""} {
        eval $refresh
        puts "$label: no feed net lowers the excess for $net_name's late registers, they stay"
        continue
      }
    }
    lassign $best feed master donor_x donor_y arrival donor_net
    hang_leaf $name $master $feed $iterms $x $y
    puts [format "%s: %d registers of %s moved to clkbuf_%s, fed from %s as %s is (%.1f ps, %.1f um away)" \
      $label [llength $iterms] $net_name $name [$feed getName] $donor_net $arrival \
      [expr {hypot($donor_x - $x, $donor_y - $y) / 1000.0}]]
    incr moved [llength $iterms]
  }
  return $moved
}
