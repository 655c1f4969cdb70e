# BUDGETS
# The fast grade runs at 842 ps. The port budgets keep the standard grade's
# shares of the period: an east output and the next slice's west input share
# one flop-to-flop cycle (45% and 55%), and the controller's north budgets are
# its share of its own cycle (50% in, 45% out).
set clock_period 842
set west_input_max [expr {0.55 * $clock_period}]
set east_output_max [expr {0.45 * $clock_period}]
set north_input_max [expr {0.50 * $clock_period}]
set north_output_max [expr {0.45 * $clock_period}]

# The clock, derates, environment and port rules are the standard grade's.
set constraint_dir [file normalize [file join [file dirname [info script]] .. .. constraints]]
