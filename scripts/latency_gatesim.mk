# Readout latency on the routed netlists

.PHONY: latency-gatesim

# Read every tile back to back through the routed array and tiles
# TILE_NETLIST and ARRAY_NETLIST point it at other netlists, and LATENCY_CASE names a file of plusargs.
latency-gatesim:
	scripts/latency_gatesim.sh $(LATENCY_CASE)
