# Constraints for two abutted slices of the 1.1875 GHz grade.
source [file join [file dirname [info script]] budgets.sdc]

# CLOCK
# One port clocks both slices, so their clock pins see the same arrival.
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
set_propagated_clock [get_clocks clk]
