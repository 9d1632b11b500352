# Scan shift simulation

.PHONY: scan-shift

# Shift through every chain of the routed tile and array
scan-shift:
	scripts/scan_shift.sh
