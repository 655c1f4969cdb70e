# NORTH INPUTS
# Budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk]
set north_inputs [get_ports -filter "direction == input" n_*]
set_input_delay {*}$outside -max $north_input_max $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# NORTH OUTPUTS
set north_outputs [get_ports -filter "direction == output" n_*]
set_output_delay {*}$outside -max $north_output_max $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
