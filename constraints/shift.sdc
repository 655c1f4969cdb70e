# BUDGETS
# Port budgets are shares of the shift period.
set clock_period 4000
set west_input_max [expr {0.55 * $clock_period}]
set east_output_max [expr {0.45 * $clock_period}]
set north_input_max [expr {0.50 * $clock_period}]
set north_output_max [expr {0.45 * $clock_period}]

# SCAN ENABLE
# Shift holds the scan enable high, so every flop loads from its scan input and
# every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports n_scan_en]

# CLOCK AND PORTS
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_west_east.sdc
source $constraint_dir/ports_north.sdc
