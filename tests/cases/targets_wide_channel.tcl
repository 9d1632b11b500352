# Top with a wide channel and an SLVT spine

source [file join [file dirname [info script]] .. .. flow corr_array settings.tcl]

set db_file [file join $build_dir final.odb]
if {[info exists ::env(TARGETS_TOP_STAGE)]} {
  set db_file [file join $build_dir $::env(TARGETS_TOP_STAGE).odb]
}
if {[info exists ::env(TARGETS_TOP_DB)]} {
  set db_file [file normalize $::env(TARGETS_TOP_DB)]
}
set case_dir [file join $project_root build targets cases]
file mkdir $case_dir
puts "case: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Move the west column 4 um further west
set shift [ord::microns_to_dbu 4.0]
foreach name [list ${tile_instance}0 $tile_instance$tile_columns] {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
  $inst setPlacementStatus $status
  puts "case: moved $name 4 um west"
}

# Swap RVT cells for their SLVT twins until 40% of the cells are SLVT
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  }
}
set wanted [expr {int(0.40 * $cells) - $slvt}]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped >= $wanted} {
    break
  }
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "case: swapped $swapped of $cells cells to SLVT"

write_db $case_dir/wide_channel.odb
puts "case: wrote $case_dir/wide_channel.odb"
