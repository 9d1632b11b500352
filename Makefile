# Correlator array build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TILE_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
ARRAY_FLOW := $(MAKE) --no-print-directory -f flow/corr_array/Makefile

.PHONY: test tile-place array-place tile signoff-tile signoff-array signoff

# Checks run on every landing
test:
	scripts/run_checks.sh

# Flows
tile-place:
	$(TILE_FLOW) place

array-place:
	$(ARRAY_FLOW) place

# Sign-off of each level, the tile first
signoff-tile:
	signoff run signoff/corr_tile.toml --out build/signoff/corr_tile

signoff-array: signoff-tile
	signoff run signoff/corr_array.toml --out build/signoff/corr_array

signoff: signoff-array
