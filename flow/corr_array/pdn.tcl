# corr_array power grid

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl
source $flow_dir/corr_array/load.tcl

stage_start pdn
load_top_stage $build_dir/floorplan.odb $func_sdc
set block [ord::get_db_block]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine
# M5 and M6 serve the spine's rows, while M7 to M9 span the whole array and feed the tiles from above.
# The M9 straps are the array's supply pins, under the bumps.
define_pdn_grid -name array -voltage_domains CORE -pins M9
add_pdn_stripe -grid array -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid array -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid array -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0

# Vias between the layers
# V6 and V8 arrays need a wider cut pitch than pdngen's default to meet the deck's cut spacing.
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid array -layers {M7 M8}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch 0.114

# Tile connections
# The tiles' supply pins are their M6 straps, which the M7 straps of the array cross and join.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

# Build the grid
pdngen
global_connect

# Find the M9 straps of each rail
proc strap_centres {block net layer} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

# Lay the bumps
# Each rail has a bump every 50 um in both directions, and the ground lattice sits half a pitch off
# the supply lattice. A bump feeds every strap of its rail under its pad.
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set reach [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set columns [expr {int(([$core dx] - $pitch / 2) / $pitch) + 1}]
set rows [expr {int(([$core dy] - $pitch / 2) / $pitch) + 1}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch - $pitch / 2) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch - $pitch / 2) / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach {net shift} [list VDD 0 VSS [expr {$pitch / 2}]] {
  set straps [strap_centres $block $net M9]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $shift + $column * $pitch}]
      set y [expr {$y0 + $shift + $row * $pitch}]
      set under [lmap strap $straps {expr {abs($strap - $x) <= $reach ? $strap : [continue]}}]
      if {![llength $under]} {
        error [format "%s bump at %.3f %.3f um has no M9 strap under it" $net [um $x] [um $y]]
      }
      foreach strap $under {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [um $strap] [um $y]]
      }
      dict incr bumps $net
    }
  }
}

# Write the bumps as sign-off power sources
set bump_file $build_dir/$design.bumps.toml
set stream [open $bump_file w]
puts $stream "# $design bumps, as feed points on the M9 straps under each pad"
puts $stream "\[power\]"
dict for {net points} $sources {
  puts $stream "sources.$net = \["
  puts $stream "  [join $points ",\n  "],"
  puts $stream "\]"
}
close $stream
dict for {net points} $sources {
  puts [format "pdn: %s %d bumps, %d feed points" $net [dict get $bumps $net] [llength $points]]
}
puts "pdn: bumps written to $bump_file"

# Check the grid itself, since the tie cells are not legal until placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

stage_finish $build_dir/pdn.odb
