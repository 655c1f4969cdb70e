source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $::env(VIEWS_ROUTED)/6_final.odb

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, because
# the chip routes over the slice on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
