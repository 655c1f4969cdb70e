# WEST INPUTS
# Budgets count from the mean clock arrival at the registers.
# The scan ports are included. Until the chains are stitched, w_scan_in drives
# nothing and e_scan_out is tied low, so their budgets bind only after stitching.
set outside [at_mean_arrival clk]
set west_inputs [get_ports w_*]
set_input_delay {*}$outside -max $west_input_max $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# EAST OUTPUTS
set east_outputs [get_ports e_*]
set_output_delay {*}$outside -max $east_output_max $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
