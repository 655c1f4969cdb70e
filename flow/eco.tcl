source [file dirname [info script]]/stage.tcl

read_routed $results/5_route.odb
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED TIMING
lassign [read_extracted $results/5_eco.spef] setup hold
set report [open $reports/5_eco.txt w]
puts $report [format "routed: setup %.2f ps, hold %.2f ps; targets setup %.1f ps, hold %.1f ps" $setup $hold $eco_setup_target $eco_hold_target]

# REPAIR ROUND
# Only a miss of the targets opens a round, so a clean layout passes through
# unchanged. Wires stay where they are, except on the nets of new or moved
# cells, which the incremental global route and the detailed router redo.
if {$setup < $eco_setup_target || $hold < $eco_hold_target} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  remove_fillers
  global_route -start_incremental
  if {$setup < $eco_setup_target} { repair_timing -setup -setup_margin $eco_setup_target }
  if {$hold < $eco_hold_target} { repair_timing -hold -hold_margin $eco_hold_target }
  if {$hold_channel_rule} { clear_sram_channels $reports/5_eco_channel_hold.txt 1 }
  detailed_placement
  check_placement
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    if {![dict exists $places $name]} { incr added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  filler_placement $fill_cells
  global_connect
  check_placement
  lassign [read_extracted $results/5_eco.spef] setup hold
  puts $report [format "repaired: setup %.2f ps, hold %.2f ps, %d cells added, %d nets routed again" $setup $hold $added [dict size $touched]]
} else {
  puts $report "no round: the routed layout meets the targets"
}
close $report

write_db $results/5_eco.odb
write_def $results/5_eco.def
