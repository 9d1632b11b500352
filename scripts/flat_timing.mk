# Flat timing of the array

.PHONY: flat-timing

flat-timing:
	scripts/flat_timing.sh
