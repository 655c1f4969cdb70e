source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_procs.tcl
set corner $::env(VIEW_CORNER)
set routed $::env(VIEWS_ROUTED)
set_thread_count $thread_count

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every
# model would take the slow corner's clock-to-output.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $routed/6_final.odb
read_spef $routed/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $::env(VIEW_FILE)
