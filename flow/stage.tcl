source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $thread_count
