# Synthesis and layout constraints of the 1.1875 GHz grade.
source [file join [file dirname [info script]] budgets.sdc]

# SCAN ENABLE
# Unlike the sign-off modes, this file leaves n_scan_en free, so that synthesis
# and layout repair see the shift paths and the scan enable tree as well.

# CLOCK AND PORTS
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_west_east.sdc
source $constraint_dir/ports_north.sdc
