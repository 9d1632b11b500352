# corr_tile synthesis

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = corr_tile
export DESIGN_NICKNAME = corr_tile

# Sources, package first
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/corr_pkg.sv \
  $(filter-out %/corr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/corr_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Mapping
# LVT comes first because it supplies the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
