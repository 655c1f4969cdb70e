# Function mode of the 1.1875 GHz grade.
source [file join [file dirname [info script]] budgets.sdc]

# SCAN ENABLE
# The chip holds the scan enable low in operation, so the scan inputs of the
# flops and the test enables of the clock gates are not timed in this mode.
set_case_analysis 0 [get_ports n_scan_en]

# CLOCK AND PORTS
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_west_east.sdc
source $constraint_dir/ports_north.sdc
