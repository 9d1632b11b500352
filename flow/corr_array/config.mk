# corr_array synthesis settings

export DESIGN_NAME = corr_array
export DESIGN_NICKNAME = corr_array
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# Sources, package first
# The memory wrappers belong to the tile, whose views stand in for it here.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/corr_pkg.sv \
  $(filter-out %/corr_pkg.sv %/corr_sram_256x64.sv %/corr_sram_256x128.sv, \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/array/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/corr_array.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Tile views
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/corr_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/corr_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/corr_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/corr_tile_fast.lib

# Tile as a hard macro
export SYNTH_BLACKBOXES = corr_tile
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# Mapping
# LVT comes first because it supplies the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=

# Hierarchy
# Every module is kept, so that the spine's units keep their names for the placement regions.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
