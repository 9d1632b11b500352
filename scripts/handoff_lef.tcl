# Hand-off abstract and netlist read-back

set level $::env(HANDOFF_LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/corr_tile/settings.tcl
source $flow_dir/common/session.tcl

# Print a progress line
proc step {text} {
  global level
  puts "lef: $level: $text"
}

# Read a LEF that must be there
proc read_abstract {file} {
  if {![file exists $file]} {
    error "missing file $file"
  }
  step "reading $file"
  read_lef $file
}

# Read a timing view that must be there
proc read_view {file} {
  if {![file exists $file]} {
    error "missing file $file"
  }
  step "reading $file"
  read_liberty $file
}

# Read what a consumer of this level reads
# The tile is placed from the kit's cells and memories, the array from the cells and the tile's views, and
# the chip from the array's views alone. The slow corner's Liberty is read as well, so that every master
# of the netlist has a timing view.
set corners [dict create slow [dict get $corners slow]]
read_abstract $technology_lef
switch $level {
  tile {
    foreach file [concat $cell_lefs $macro_lefs] {
      read_abstract $file
    }
    load_libraries
    set top corr_tile
    set blocks {}
  }
  array {
    foreach file $cell_lefs {
      read_abstract $file
    }
    read_abstract $handoff_dir/corr_tile/corr_tile.lef
    set macro_masters {}
    load_libraries
    read_view $handoff_dir/corr_tile/corr_tile_slow.lib
    set top corr_array
    set blocks {corr_tile 8}
  }
  chip {
    read_abstract $handoff_dir/corr_array/corr_array.lef
    read_view $handoff_dir/corr_array/corr_array_slow.lib
    set top corr_array_chip
    set blocks {corr_array 1}
  }
  default {
    error "unknown level $level"
  }
}

# Link the netlist
if {![file exists $netlist]} {
  error "missing file $netlist"
}
step "reading $netlist"
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
step "linked $top, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Check the hard blocks and their connections
# Every signal pin of an abstract must meet a net of the netlist, so that no port is lost between the two views.
dict for {master count} $blocks {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr found
    set open {}
    set signals 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      if {[$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
      }
    }
    if {[llength $open]} {
      error "[$inst getName] has [llength $open] signal pins without a net, first [lindex $open 0]"
    }
    step "[$inst getName] of $master: all $signals signal pins connected"
  }
  if {$found != $count} {
    error "found $found instances of $master, expected $count"
  }
}

step "read back"
