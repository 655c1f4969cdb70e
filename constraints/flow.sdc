# BUDGETS
set clock_period 941
set west_input_max 518
set east_output_max 423
set north_input_max 470
set north_output_max 423

# SCAN ENABLE
# Unlike the sign-off modes, this file leaves n_scan_en free, so that synthesis
# and layout repair see the shift paths and the scan enable tree as well.

# CLOCK AND PORTS
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_west_east.sdc
source $constraint_dir/ports_north.sdc
