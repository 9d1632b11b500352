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
proc load_stage {db_file sdc_file} {
  global platform_dir
  puts "== reading $db_file"
  load_libraries
  read_db $db_file
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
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
