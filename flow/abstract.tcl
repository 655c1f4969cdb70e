source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $::env(VIEWS_ROUTED)/6_final.odb

# SUPPLY PINS
# The rails end in small pin squares on M1 and M2 at the west and east edges,
# so that abutted slices join rail to rail in the layout. The chip connects
# to the M7 straps only, so the abstract drops the rail squares. The database
# is not written back.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M7"} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$kept eq ""} { error "supply pin of $net has no M7 shape" }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
      $bpin setPlacementStatus $status
    }
  }
}

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, because
# the chip routes over the slice on M8 and M9 only. Signal pins stay
# reachable from outside, since each lies on the die edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
