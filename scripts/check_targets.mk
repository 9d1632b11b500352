# Layout target check

# Stages other than final, and other databases, are named with TARGETS_TILE_STAGE, TARGETS_TOP_STAGE,
# TARGETS_TILE_DB and TARGETS_TOP_DB on the command line.
.PHONY: check-targets
# The sessions read the kit from the flow's folder, which a clean shell does not name.
check-targets:
	FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -no_splash -threads 2 -exit scripts/check_targets.tcl
