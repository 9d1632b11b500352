# Scan chain netlist trace

source [file join [file dirname [info script]] .. .. flow corr_tile settings.tcl]

set level $::env(SCAN_LEVEL)
set netlists $::env(SCAN_NETLISTS)
set expect_file $::env(SCAN_EXPECT)
set failures 0

# Record a failure and keep going
proc fail {message} {
  global failures
  incr failures
  puts "trace: FAIL $message"
}

# Read a chain list into a dict of chain -> names in shift order
proc read_chains {path} {
  if {![file readable $path]} {
    fail "cannot read chain list $path"
    return {}
  }
  set chains [dict create]
  set seen [dict create]
  set handle [open $path]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      fail "$path:$line_number cannot be parsed: $line"
      continue
    }
    set expected_position [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $expected_position} {
      fail "$path:$line_number gives position $position of chain $chain where $expected_position is next"
    }
    if {[dict exists $seen $name]} {
      fail "$path:$line_number lists $name a second time"
    }
    dict set seen $name 1
    dict lappend chains $chain $name
  }
  close $handle
  puts "trace: read [dict size $seen] flops in [dict size $chains] chains from $path"
  return $chains
}

# Build the listed chains of the level
set tile_chains [read_chains $::env(SCAN_TILE_CHAINS)]
set listed [dict create]
if {$level eq "tile"} {
  set top_module corr_tile
  set chain_count 10
  set listed $tile_chains
} else {
  set top_module corr_array
  set chain_count 48

  # Join chain k of tile c to chain k of tile c+4
  for {set column 0} {$column < 4} {incr column} {
    for {set index 0} {$index < 10} {incr index} {
      set names {}
      foreach tile [list $column [expr {$column + 4}]] {
        foreach name [dict get $tile_chains $index] {
          lappend names "u_tile$tile/$name"
        }
      }
      dict set listed [expr {10 * $column + $index}] $names
    }
  }
  set array_chains [read_chains $::env(SCAN_ARRAY_CHAINS)]
  for {set chain 40} {$chain < 48} {incr chain} {
    if {[dict exists $array_chains $chain]} {
      dict set listed $chain [dict get $array_chains $chain]
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed $chain]} {
    fail "chain $chain is in no chain list"
    dict set listed $chain {}
  }
}

# Read and link the netlists
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach netlist $netlists {
  puts "trace: reading $netlist"
  read_verilog $netlist
}
link_design $top_module
set block [ord::get_db_block]
puts "trace: linked $top_module with [llength [$block getInsts]] instances"

# Sort the masters by what a trace may pass through
proc master_kind {master} {
  set name [$master getName]
  switch -glob -- $name {
    SDFH* { return scan_flop }
    SDF* { return falling_scan_flop }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
    ICG* { return clock_gate }
    DFF* { return flop }
    DHL* - DLL* { return latch }
    default { return other }
  }
}

# Give the signal output pin of an instance
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give the instance name as the chain lists write it
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Find the next chain element on a net through buffers and inverters
# Functional loads of the same net are skipped. A flop or latch reached on its D pin is kept as a
# candidate lockup or pipeline stage, used only when no scan input or scan output is found.
proc next_element {net} {
  set queue [list [list $net 0]]
  set found {}
  set stages {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [master_kind [$inst getMaster]]
      if {$kind in {scan_flop falling_scan_flop} && $pin eq "SI"} {
        lappend found [list $kind $inst $inversions]
      } elseif {$kind in {buffer inverter}} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      } elseif {$kind in {flop latch} && $pin eq "D"} {
        lappend stages [list $kind $inst $inversions]
      }
    }
  }
  if {[llength $found]} {
    return $found
  }
  return $stages
}

# Walk one chain from its scan input to its scan output
# Every element inverts or not as its output pin says: QN counts one inversion, Q none.
proc trace_chain {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in port"
    return {}
  }
  set net [$port getNet]
  set elements {}
  set inversions 0
  set link_inverters 0
  set extra_flops 0
  set visited [dict create]
  while 1 {
    set next [next_element $net]
    if {[llength $next] != 1} {
      set where [expr {[llength $elements] ? "after [plain_name [lindex $elements end]]" : "at scan_in\[$chain\]"}]
      fail "chain $chain forks or breaks $where ([llength $next] successors)"
      return {}
    }
    lassign [lindex $next 0] kind object link_inversions
    incr inversions $link_inversions
    incr link_inverters $link_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      fail "chain $chain loops at [plain_name $object]"
      return {}
    }
    dict set visited [$object getName] 1
    if {$kind eq "falling_scan_flop"} {
      fail "chain $chain passes the falling-edge flop [plain_name $object]"
    }
    if {$kind ne "scan_flop"} {
      puts "trace: chain $chain passes the $kind [plain_name $object] ([[$object getMaster] getName])"
      if {$kind eq "flop"} {
        incr extra_flops
      }
    } else {
      lappend elements $object
    }
    set output [output_pin $object]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $chain stops at [plain_name $object], whose output is open"
      return {}
    }
    if {[[$output getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set net [$output getNet]
  }
  return [list $elements $inversions $extra_flops $link_inverters]
}

# Trace every chain and compare it with its list
set expect [open $expect_file w]
puts $expect "// length inversion, one chain a line"
set traced_file [file join [file dirname $expect_file] traced_chains.txt]
set traced [open $traced_file w]
puts $traced "# chain position instance"
set traced_flops [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [dict get $listed $chain]
  set result [trace_chain $chain]
  if {![llength $result]} {
    puts $expect [format "%04x f // chain %d, not traced, inversion unknown" [llength $names] $chain]
    continue
  }
  lassign $result elements inversions extra_flops link_inverters
  set netlist_names [lmap inst $elements {plain_name $inst}]
  set position 0
  foreach inst $elements name $netlist_names {
    puts $traced "$chain $position $name"
    dict set traced_flops [$inst getName] $chain
    incr position
  }

  # Compare the order position by position
  set differences 0
  set first_difference -1
  set longest [expr {max([llength $names], [llength $netlist_names])}]
  for {set position 0} {$position < $longest} {incr position} {
    if {[lindex $names $position] ne [lindex $netlist_names $position]} {
      incr differences
      if {$first_difference < 0} {
        set first_difference $position
      }
    }
  }
  set length [expr {[llength $names] + $extra_flops}]
  puts [format "trace: chain %2d: %4d scan flops in the netlist, %4d listed, %d other flops, %d inverters between flops, inversion %d" \
    $chain [llength $netlist_names] [llength $names] $extra_flops $link_inverters [expr {$inversions % 2}]]
  if {$differences} {
    fail [format "chain %d differs from its list at %d positions, first at %d (list %s, netlist %s)" \
      $chain $differences $first_difference [lindex $names $first_difference] \
      [lindex $netlist_names $first_difference]]
  }
  puts $expect [format "%04x %x // chain %d" $length [expr {$inversions % 2}] $chain]
}
close $expect
close $traced
puts "trace: expected lengths and inversions in $expect_file, chain order found in $traced_file"

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] in {scan_flop falling_scan_flop}} {
    incr scan_flops
    if {![dict exists $traced_flops [$inst getName]]} {
      fail "scan flop [plain_name $inst] is on no traced chain"
    }
  }
}
puts "trace: $scan_flops scan flops in the netlist, [dict size $traced_flops] on the traced chains"

# Follow a pin back to the port that drives it, through buffers, inverters and clock gates
# The result is the port name and the parity of the inversions, or an empty list. Nets are cached,
# because the enable and clock trees share most of their nets.
proc driving_port {net} {
  global port_cache
  set key [$net getName]
  if {[info exists port_cache($key)]} {
    return $port_cache($key)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  if {![llength $result]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind in {buffer inverter clock_gate}} {
        set input [[$inst findITerm [dict get {buffer A inverter A clock_gate CLK} $kind]] getNet]
        if {$input ne "NULL"} {
          set upstream [driving_port $input]
          if {[llength $upstream]} {
            set result [list [lindex $upstream 0] [expr {([lindex $upstream 1] + ($kind eq "inverter")) % 2}]]
          }
        }
      }
    }
  }
  set port_cache($key) $result
  return $result
}

# Check the enable and the clock of every scan flop
# A flop must see scan_en without inversion and a clock port through an even number of inversions.
# Its clock may pass buffers, inverters and clock gates only, which keeps the zero-delay simulation
# free of races between flops.
set enable_faults 0
set clock_roots [dict create]
set chain_roots [dict create]
set clock_faults 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] ne "scan_flop"} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  set source [expr {$enable eq "NULL" ? {} : [driving_port $enable]}]
  if {$source ne {scan_en 0}} {
    if {[incr enable_faults] <= 5} {
      fail "scan flop [plain_name $inst] takes SE from '$source', not from scan_en"
    }
  }
  set clock [[$inst findITerm CLK] getNet]
  set source [expr {$clock eq "NULL" ? {} : [driving_port $clock]}]
  lassign $source root parity
  if {$root ni {clk hclk} || $parity != 0} {
    if {[incr clock_faults] <= 5} {
      fail "scan flop [plain_name $inst] is clocked from '$source', not from clk or hclk"
    }
  } else {
    dict incr clock_roots $root
    set flop_root([$inst getName]) $root
  }
}
if {$enable_faults > 5 || $clock_faults > 5} {
  fail "$enable_faults enable faults and $clock_faults clock faults in all"
}
puts "trace: scan enable reaches [expr {$scan_flops - $enable_faults}] of $scan_flops scan flops without inversion"
dict for {root count} $clock_roots {
  puts "trace: $count scan flops clocked from $root through buffers, inverters and clock gates"
}

# Check that every chain runs on one clock
# A chain that mixed clk and hclk flops would need a lockup stage at the crossing.
dict for {name chain} $traced_flops {
  if {[info exists flop_root($name)]} {
    dict set chain_roots $chain $flop_root($name) 1
  }
}
dict for {chain roots} $chain_roots {
  if {[dict size $roots] > 1} {
    fail "chain $chain runs on [join [dict keys $roots] { and }]"
  }
}

if {$failures} {
  puts "trace: FAIL, $failures checks failed"
  exit 1
}
puts "trace: every chain matches its list"
