# corr_array stage loading

# Read the kit's cells and the tile's views at every corner
# Some kit files are links to a newer copy of the same library, so each family is read once.
proc load_top_libraries {} {
  global corners vt_flavors platform_dir tile_libs
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $vt_flavors {
      set families [dict create]
      set pattern "asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*"
      foreach file [lsort [glob -directory $platform_dir/lib/NLDM $pattern]] {
        regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> family
        if {![dict exists $families $family]} {
          dict set families $family $file
        }
      }
      if {[lsort [dict keys $families]] ne {AO INVBUF OA SEQ SIMPLE}} {
        error "$vt $process libraries: found [dict keys $families]"
      }
      dict for {family file} $families {
        read_liberty -corner $corner $file
      }
    }
    set tile_lib [dict get $tile_libs $corner]
    if {![file exists $tile_lib]} {
      error "tile view $tile_lib is missing"
    }
    read_liberty -corner $corner $tile_lib
  }
}

# Find the spine as the span of the rows
proc spine_span {} {
  set bottom {}
  set top {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  list [ord::dbu_to_microns [tcl::mathfunc::min {*}$bottom]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$top]]
}

# Hold the ports to the spine's ends
# The west edge takes the lanes, the fabric and the test ports, and the east edge the readout port.
proc constrain_ports {} {
  global west_ports east_ports
  lassign [spine_span] low high
  foreach {side patterns} [list left $west_ports right $east_ports] {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $low $high] -pin_names $names
    puts [format "ports: %d on the %s edge from %.3f to %.3f um" [llength $names] $side $low $high]
  }
}

# Open a stage database with its constraints
# The wire values come first, because once the tree is built the SDC times the ports from measured arrivals.
proc load_top_stage {db_file sdc_file} {
  global platform_dir
  puts "== reading $db_file"
  load_top_libraries
  read_db $db_file
  source $platform_dir/setRC.tcl
  read_sdc $sdc_file
}

# Fill every row and connect the supplies
# The filler takes each threshold flavor's own cells to fill the gaps between cells of that flavor.
proc fill_rows {} {
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

