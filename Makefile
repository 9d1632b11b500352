# Correlator array build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TILE_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
ARRAY_FLOW := $(MAKE) --no-print-directory -f flow/corr_array/Makefile

.PHONY: test tile-place array-place tile array handoff handoff-check handoff-cases signoff-tile signoff-array \
  scripts signoff

# Checks run on every landing
test:
	scripts/run_checks.sh

# Flows
tile-place:
	$(TILE_FLOW) place

array-place:
	$(ARRAY_FLOW) place

tile:
	$(TILE_FLOW) views

array: tile
	$(ARRAY_FLOW) final

# Hand-off views of both levels
handoff: array
	$(ARRAY_FLOW) views
	scripts/handoff.sh
	$(MAKE) --no-print-directory handoff-check

# Read the collected views back into their tools, and the array's timing model against flat timing
handoff-check:
	scripts/handoff_check.sh

# The same read-back on broken views, each of which must fail
handoff-cases:
	scripts/handoff_cases.sh

# Sign-off of each level, the tile first
# The top's power sources are the bumps that its grid stage lays, kept in signoff/ for the configuration.
# SIGNOFF_FLAGS passes options to both runs, for example --release for the release bars, or --record.
SIGNOFF_FLAGS ?=
signoff-tile: tile
	signoff run signoff/corr_tile.toml --out build/signoff/corr_tile $(SIGNOFF_FLAGS)

signoff-array: array signoff-tile
	cmp build/corr_array/corr_array.bumps.toml signoff/corr_array.bumps.toml
	signoff run signoff/corr_array.toml --out build/signoff/corr_array $(SIGNOFF_FLAGS)

# Own checks of what the sign-off command leaves out
include scripts/four_state.mk scripts/scan_shift.mk scripts/flat_timing.mk scripts/check_targets.mk \
  scripts/exceptions.mk scripts/latency_gatesim.mk scripts/mutant_proofs.mk

scripts: array
	$(MAKE) --no-print-directory -k four-state scan-shift flat-timing check-targets exceptions latency-gatesim \
	  mutant-proofs

signoff: signoff-array scripts
