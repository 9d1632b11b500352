# Functional mode with a seventeenth sample lane, which the array does not have

source constraints/corr_array.func.sdc

# Budget the extra lane
set_input_delay {*}$core -max 400 [get_ports {lane_valid[16]}]
