source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_procs.tcl
set routed $::env(VIEWS_ROUTED)
set_thread_count $thread_count

# ROUTED DESIGN
foreach lib [corner_libs ss] { read_liberty $lib }
read_db $routed/6_final.odb
read_spef $routed/6_final.spef

# MODE
# Written out flat from this slow-corner session. The port budgets then name
# the register nearest the mean clock arrival on this layout, and the file
# sources no other.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(VIEW_FILE)
