# Constraints for the timing models of the 1.1875 GHz grade.
source [file join [file dirname [info script]] budgets.sdc]

# SCAN ENABLE
# Left free, so that the models carry the shift paths as well.

# CLOCK
# No driving cell here or on any other port. The timing model would count the
# clock driver into every arc, and the top adds its own drivers.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
# The models' setup and hold values carry these derates and their
# clock-to-output delays do not, so the chip derates the models as it derates
# its own cells.
source $constraint_dir/derates.sdc

# OUTPUT LOADS
set_load 3 [get_ports e_*]
set_load 10 [get_ports -filter "direction == output" n_*]
