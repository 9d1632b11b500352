# Stage session helpers

# Start a stage at the pinned thread count
proc stage_start {name} {
  global stage_name stage_clock thread_count
  set stage_name $name
  set stage_clock [clock milliseconds]
  set_thread_count $thread_count
  puts "== $name: start"
}

# Read the libraries of every corner
proc load_libraries {} {
  global corners vt_flavors cell_libraries macro_masters platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $vt_flavors {
      foreach library $cell_libraries {
        set name [string map [list VT $vt PROCESS $process] $library]
        read_liberty -corner $corner $platform_dir/lib/NLDM/$name
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# Open a stage database with its constraints
# The wire values come first, because once the tree is built the SDC times the ports from measured arrivals.
proc load_stage {db_file sdc_file} {
  global platform_dir
  puts "== reading $db_file"
  load_libraries
  read_db $db_file
  source $platform_dir/setRC.tcl
  read_sdc $sdc_file
}

# List the registers other than the memories
proc standard_registers {kind} {
  set cells {}
  foreach cell [all_registers $kind -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Count cells by kind and threshold flavor
proc report_cells {label} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 area 0.0 macros 0 macro_area 0.0 taps 0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[$master isCore]} {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
      }
    }
  }
  set flops [llength [standard_registers -edge_triggered]]
  set latches [llength [standard_registers -level_sensitive]]
  set cells [dict get $counts cells]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  puts [format "%s: %d cells (%.1f um2), %d flops, %d latches, %d macros (%.1f um2), %d taps" \
    $label $cells [dict get $counts area] $flops $latches \
    [dict get $counts macros] [dict get $counts macro_area] [dict get $counts taps]]
  puts [format "%s: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" \
    $label [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  dict set counts flops $flops
  dict set counts latches $latches
  dict set counts slvt_pct $share
  return $counts
}

# Write the stage database and report the runtime
proc stage_finish {db_file} {
  global stage_name stage_clock
  write_db $db_file
  set seconds [expr {([clock milliseconds] - $stage_clock) / 1000.0}]
  puts [format "== %s: wrote %s after %.1f s" $stage_name $db_file $seconds]
}

# Find the registers right behind the signal ports
# Scan and test ports are left out, since they reach every register or none in the functional mode.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach inst [standard_registers -edge_triggered] {
    dict set registers [$inst getName] $inst
  }
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"
        || [regexp {^(scan_|test_mode|clk$)} $name]} {
      continue
    }
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$outward != [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $registers [$inst getName]]} {
            dict set found [$inst getName] $inst
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}
                || $outward == [$other isOutputSignal] || [dict exists $seen [$other_net getName]]} {
              continue
            }
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      set nets $next
    }
  }
  dict values $found
}

# Give the early and late arrivals of the rising clock edge at a pin, in ps
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  lmap side {min max} {
    sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]
  }
}

# Report the clock arrival at the port registers and the memories
# With both corners loaded, the early arrival is the fast corner's and the late one the slow corner's.
proc report_clock_arrival {label} {
  set early {}
  set late {}
  foreach inst [port_registers] {
    lassign [clock_arrival [$inst getName]/CLK] first last
    lappend early $first
    lappend late $last
  }
  set count [llength $late]
  if {!$count} {
    error "no port registers found"
  }
  puts [format "%s: clock at %d port registers, early %.1f to %.1f ps (mean %.1f), late %.1f to %.1f ps (mean %.1f)" \
    $label $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      global memory_clock_pin
      lassign [clock_arrival [$inst getName]/$memory_clock_pin] first last
      puts [format "%s: clock at %-16s early %.1f ps, late %.1f ps" $label [$inst getName] $first $last]
    }
  }
  foreach corner {slow fast} {
    puts [format "%s: mean clock arrival over all registers at the %s corner %.1f ps" \
      $label $corner [mean_clock_arrival clk $corner]]
  }
}

# Report setup at the slow corner and hold at the fast one
proc report_slack {label} {
  set worst [sta::worst_slack -max -corner slow]
  set total [sta::total_negative_slack -max -corner slow]
  puts [format "%s: slow corner setup WNS %.1f ps, TNS %.1f ps" $label $worst $total]
  set worst [sta::worst_slack -min -corner fast]
  set total [sta::total_negative_slack -min -corner fast]
  puts [format "%s: fast corner hold WNS %.1f ps, TNS %.1f ps" $label $worst $total]
}

# Repair setup and hold in the functional mode, then hold on the chains in the shift mode
# Only the scan inputs are timed in the shift mode, so the buffers added there land on the chains alone.
proc repair_both_modes {label parasitics} {
  global func_sdc shift_sdc setup_margin hold_margin
  puts "$label: repair setup"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  puts "$label: repair hold, functional mode"
  repair_timing -hold -hold_margin $hold_margin
  puts "$label: repair hold, shift mode"
  read_sdc $shift_sdc
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $hold_margin
  puts [format "%s: shift mode fast corner hold WNS %.1f ps" $label [sta::worst_slack -min -corner fast]]
  read_sdc $func_sdc
  estimate_parasitics $parasitics
}
