`verilator_config
// Build the tile once for its eight instances
hier_block -module "corr_tile"
