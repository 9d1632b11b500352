# corr_tile power grid

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/session.tcl

stage_start pdn
load_stage $build_dir/floorplan.odb $func_sdc

# Define the supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core rails and straps
# The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Connect the memories
# The memories carry their supplies on M4, so the M5 straps that cross them drop vias onto those bars.
set halo [lrepeat 4 $macro_halo]
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

# Build the grid
pdngen
global_connect

stage_finish $build_dir/pdn.odb
