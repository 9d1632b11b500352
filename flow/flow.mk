# corr_tile implementation stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_HOME ?= /opt/orfs/flow

DESIGN := corr_tile
DESIGN_DIR := $(FLOW_DIR)/$(DESIGN)
BUILD := $(ROOT)/build/$(DESIGN)

# Thread count and cells kept out of mapping, from the stage settings
THREADS := $(shell sed -n 's/^set thread_count //p' $(DESIGN_DIR)/settings.tcl)
DONT_USE := $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' $(DESIGN_DIR)/settings.tcl)

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list is passed on the command line in full.
RTL := $(ROOT)/rtl/common/corr_pkg.sv \
  $(filter-out %/corr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ROOT)/rtl/tile/*.sv))
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_DIR)/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"
SYNTH_ODB := $(BUILD)/results/asap7/$(DESIGN)/base/1_synth.odb

# Stage inputs
COMMON := $(DESIGN_DIR)/settings.tcl $(FLOW_DIR)/common/session.tcl \
  $(ROOT)/constraints/$(DESIGN).func.sdc
synth_inputs := $(RTL) $(DESIGN_DIR)/config.mk $(ROOT)/constraints/$(DESIGN).func.sdc
scan_inputs := $(SYNTH_ODB) $(DESIGN_DIR)/scan.tcl $(COMMON)
floorplan_inputs := $(BUILD)/scan.odb $(DESIGN_DIR)/floorplan.tcl $(DESIGN_DIR)/pin_order.txt $(COMMON)
pdn_inputs := $(BUILD)/floorplan.odb $(DESIGN_DIR)/pdn.tcl $(COMMON)
place_inputs := $(BUILD)/pdn.odb $(DESIGN_DIR)/place.tcl $(COMMON)
scan_stitch_inputs := $(BUILD)/place.odb $(DESIGN_DIR)/scan_stitch.tcl $(COMMON)
cts_inputs := $(BUILD)/scan_stitch.odb $(DESIGN_DIR)/cts.tcl $(COMMON) $(ROOT)/constraints/$(DESIGN).shift.sdc
route_inputs := $(BUILD)/cts.odb $(DESIGN_DIR)/route.tcl $(FLOW_DIR)/common/route.tcl $(COMMON) $(ROOT)/constraints/$(DESIGN).shift.sdc
final_inputs := $(BUILD)/route.odb $(DESIGN_DIR)/final.tcl $(COMMON)
views_inputs := $(BUILD)/final.odb $(BUILD)/final.spef $(DESIGN_DIR)/views.tcl $(FLOW_DIR)/common/views.tcl $(COMMON)

# Run a stage when the hash of its inputs and command differs from its stamp
# $(1) stage, $(2) database that it writes, $(3) command
define run_stage
@mkdir -p $(BUILD)/logs
@hash=$$({ cat $($(1)_inputs); echo '$(3)'; } | sha256sum | cut -d' ' -f1); \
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

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen
OPENROAD := cd $(BUILD) && openroad -no_init -no_splash -threads $(THREADS) -exit

# Corners of the timing views, each written in a session of its own
VIEW_CORNERS := $(shell sed -n 's/^set view_corners {\(.*\)}/\1/p' $(DESIGN_DIR)/settings.tcl \
  | awk '{for (i = 1; i <= NF; i += 2) printf "%s ", $$i}')

.PHONY: synth scan floorplan pdn place scan_stitch cts route final views views_place check

synth:
	$(call run_stage,synth,$(SYNTH_ODB),$(ORFS) clean_synth && $(ORFS) synth)

scan: synth
	$(call run_stage,scan,$(BUILD)/scan.odb,$(OPENROAD) $(DESIGN_DIR)/scan.tcl)

floorplan: scan
	$(call run_stage,floorplan,$(BUILD)/floorplan.odb,$(OPENROAD) $(DESIGN_DIR)/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(BUILD)/pdn.odb,$(OPENROAD) $(DESIGN_DIR)/pdn.tcl)

place: pdn
	$(call run_stage,place,$(BUILD)/place.odb,$(OPENROAD) $(DESIGN_DIR)/place.tcl)

scan_stitch: place
	$(call run_stage,scan_stitch,$(BUILD)/scan_stitch.odb,$(OPENROAD) $(DESIGN_DIR)/scan_stitch.tcl)

cts: scan_stitch
	$(call run_stage,cts,$(BUILD)/cts.odb,$(OPENROAD) $(DESIGN_DIR)/cts.tcl)

route: cts
	$(call run_stage,route,$(BUILD)/route.odb,$(OPENROAD) $(DESIGN_DIR)/route.tcl)

final: route
	$(call run_stage,final,$(BUILD)/final.odb,$(OPENROAD) $(DESIGN_DIR)/final.tcl)

views: final
	$(call run_stage,views,$(BUILD)/views/$(DESIGN).lef,for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner && $(OPENROAD) $(DESIGN_DIR)/views.tcl || exit 1; done)

# Views from the placed tile, for the landing checks of the top
views_place: place
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_SOURCE=place VIEW_CORNER=$$corner && $(OPENROAD) $(DESIGN_DIR)/views.tcl || exit 1; done

check: place
	$(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl
