source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $thread_count

read_db $::env(VIEWS_ROUTED)/6_final.odb

# SUPPLY PINS
# The rails end in small pin squares on M1 and M2 at the west and east edges,
# so that abutted slices join rail to rail in the layout. The chip connects
# to the M7 straps only, so the abstract drops the rail squares. The database
# is not written back.
if {[keep_supply_pin_shapes M7]} { error "a supply pin has no M7 shape" }

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, because
# the chip routes over the slice on M8 and M9 only. Signal pins stay
# reachable from outside, since each lies on the die edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
