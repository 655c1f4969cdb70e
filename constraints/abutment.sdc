# BUDGETS
set clock_period 941

# CLOCK
# One port clocks both slices, so their clock pins see the same arrival.
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
set_propagated_clock [get_clocks clk]
