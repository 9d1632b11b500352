# Layout target check

# Stages other than final, and other databases, are named with TARGETS_TILE_STAGE, TARGETS_TOP_STAGE,
# TARGETS_TILE_DB and TARGETS_TOP_DB on the command line.
.PHONY: check-targets
check-targets:
	openroad -no_init -no_splash -threads 2 -exit scripts/check_targets.tcl
