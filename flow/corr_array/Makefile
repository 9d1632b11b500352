# corr_array implementation stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(DESIGN_DIR)/../..)
export FLOW_HOME ?= /opt/orfs/flow

DESIGN := corr_array
BUILD ?= $(ROOT)/build/$(DESIGN)
export BUILD_DIR := $(BUILD)

# Tile views, from the tile's own build unless a run names others
export TILE_VIEWS ?= $(ROOT)/build/corr_tile/views
TILE_FILES := $(TILE_VIEWS)/corr_tile.lef $(TILE_VIEWS)/corr_tile_slow.lib $(TILE_VIEWS)/corr_tile_fast.lib

# Thread count and cells kept out of mapping, from the stage settings
THREADS := $(shell sed -n 's/^set thread_count //p' $(DESIGN_DIR)/settings.tcl)
export THREAD_COUNT := $(THREADS)
DONT_USE := $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' $(DESIGN_DIR)/settings.tcl)

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list is passed on the command line in full.
RTL := $(ROOT)/rtl/common/corr_pkg.sv \
  $(filter-out %/corr_pkg.sv %/corr_sram_256x64.sv %/corr_sram_256x128.sv, \
    $(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ROOT)/rtl/array/*.sv))
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_DIR)/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"
SYNTH_ODB := $(BUILD)/results/asap7/$(DESIGN)/base/1_synth.odb

# Stage inputs
# The stages after synthesis run a script of their own, so this file counts only for synthesis, whose options
# it passes.
COMMON := $(DESIGN_DIR)/settings.tcl $(DESIGN_DIR)/load.tcl \
  $(ROOT)/flow/common/session.tcl $(ROOT)/flow/common/route.tcl $(ROOT)/constraints/$(DESIGN).func.sdc $(TILE_FILES)
synth_inputs := $(RTL) $(DESIGN_DIR)/config.mk $(DESIGN_DIR)/Makefile \
  $(ROOT)/constraints/$(DESIGN).func.sdc $(TILE_FILES)
scan_inputs := $(SYNTH_ODB) $(DESIGN_DIR)/scan.tcl $(COMMON)
floorplan_inputs := $(BUILD)/scan.odb $(DESIGN_DIR)/floorplan.tcl $(COMMON)
pdn_inputs := $(BUILD)/floorplan.odb $(DESIGN_DIR)/pdn.tcl $(COMMON)
place_inputs := $(BUILD)/pdn.odb $(DESIGN_DIR)/place.tcl $(COMMON)
scan_stitch_inputs := $(BUILD)/placed.odb $(DESIGN_DIR)/scan_stitch.tcl $(COMMON)
cts_inputs := $(BUILD)/scan_stitch.odb $(DESIGN_DIR)/cts.tcl $(DESIGN_DIR)/balance.tcl $(COMMON) \
  $(ROOT)/constraints/$(DESIGN).shift.sdc $(TILE_VIEWS)/insertion.txt
global_route_inputs := $(BUILD)/cts.odb $(DESIGN_DIR)/global_route.tcl $(DESIGN_DIR)/balance.tcl $(COMMON) \
  $(ROOT)/constraints/$(DESIGN).shift.sdc $(TILE_VIEWS)/insertion.txt
route_inputs := $(BUILD)/route_global.odb $(DESIGN_DIR)/route.tcl $(COMMON)
eco_inputs := $(BUILD)/route.odb $(DESIGN_DIR)/eco_extract.tcl $(DESIGN_DIR)/eco.tcl \
  $(ROOT)/flow/common/eco.tcl $(COMMON) $(ROOT)/constraints/$(DESIGN).shift.sdc
final_inputs := $(BUILD)/eco.odb $(DESIGN_DIR)/final.tcl $(COMMON) $(wildcard $(ROOT)/build/corr_tile/final.gds)
views_inputs := $(BUILD)/final.odb $(BUILD)/final.spef $(DESIGN_DIR)/views.tcl $(ROOT)/flow/common/views.tcl \
  $(COMMON) $(TILE_VIEWS)/corr_tile_typical.lib

# Run a stage when the hash of its inputs differs from its stamp
# $(1) stage, $(2) database that it writes, $(3) command
define run_stage
@mkdir -p $(BUILD)/logs
@for file in $($(1)_inputs); do \
  [ -f $$file ] || { echo "$(1): missing input $$file"; exit 1; }; \
done
@hash=$$(cat $($(1)_inputs) | sha256sum | cut -d' ' -f1); \
if [ -f $(2) ] && [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
  echo "$(1): inputs unchanged, kept"; \
else \
  rm -f $(BUILD)/$(1).stamp; \
  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
  start=$$(date +%s); \
  ( $(3) ) 2>&1 | tee $(BUILD)/logs/$(1).log | sed -un '/^== \|^[a-z_]*: \|ERROR/p' \
    || { echo "$(1): failed"; exit 1; }; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  echo $$hash > $(BUILD)/$(1).stamp; \
fi
endef

# The placement picture needs the viewer's offscreen backend.
OPENROAD := cd $(BUILD) && QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth scan floorplan pdn place scan_stitch cts global_route route eco final views check

synth:
	$(call run_stage,synth,$(SYNTH_ODB),$(ORFS) clean_synth && $(ORFS) synth)

scan: synth
	$(call run_stage,scan,$(BUILD)/scan.odb,$(OPENROAD) $(DESIGN_DIR)/scan.tcl)

floorplan: scan
	$(call run_stage,floorplan,$(BUILD)/floorplan.odb,$(OPENROAD) $(DESIGN_DIR)/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(BUILD)/pdn.odb,$(OPENROAD) $(DESIGN_DIR)/pdn.tcl)

place: pdn
	$(call run_stage,place,$(BUILD)/placed.odb,$(OPENROAD) $(DESIGN_DIR)/place.tcl)

scan_stitch: place
	$(call run_stage,scan_stitch,$(BUILD)/scan_stitch.odb,$(OPENROAD) $(DESIGN_DIR)/scan_stitch.tcl)

cts: scan_stitch
	$(call run_stage,cts,$(BUILD)/cts.odb,$(OPENROAD) $(DESIGN_DIR)/cts.tcl)

# Global routing and its repairs, then detailed routing, each with a database of its own
global_route: cts
	$(call run_stage,global_route,$(BUILD)/route_global.odb,$(OPENROAD) $(DESIGN_DIR)/global_route.tcl)

route: global_route
	$(call run_stage,route,$(BUILD)/route.odb,$(OPENROAD) $(DESIGN_DIR)/route.tcl)

# Repair on the extracted routed layout, each step in a session of its own
eco: route
	$(call run_stage,eco,$(BUILD)/eco.odb,$(OPENROAD) $(DESIGN_DIR)/eco_extract.tcl && \
	  $(OPENROAD) $(DESIGN_DIR)/eco.tcl)

final: eco
	$(call run_stage,final,$(BUILD)/final.odb,$(OPENROAD) $(DESIGN_DIR)/final.tcl)

# Views for the chip, each corner in a session of its own
views: final
	$(call run_stage,views,$(BUILD)/views/$(DESIGN).lef,for corner in slow typical fast; do \
	  export VIEW_CORNER=$$corner && $(OPENROAD) $(DESIGN_DIR)/views.tcl || exit 1; done)

check: place
	$(OPENROAD) $(ROOT)/scripts/check_top_floorplan.tcl
