# Shift mode with the scan enable left free

source constraints/corr_array.shift.sdc

# Release the scan enable
unset_case_analysis [get_ports scan_en]
