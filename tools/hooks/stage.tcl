check_run [split $::env(LAYOUT_CHECKS) ,]
source $::env(LAYOUT_SCRIPT)
