source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/scan_chains.tcl

# METAL-ONLY CHANGE
# Spare cells of the base are connected into the design. No cell is placed,
# moved, sized or removed, and fill, decap and taps stay where they are.
read_routed $::env(METAL_START)
set_routing_layers -signal $metal_route_layers -clock $metal_route_layers
set block [ord::get_db_block]

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# EDITS
# Each row of the mapping names a pin, its new net and the net that it
# leaves: a spare input its tie, a spare output none, a design pin its old
# net. A pin found elsewhere stops the stage.
set touched [dict create]
set new_nets {}
set channel [open $metal_mapping]
gets $channel header
if {$header ne "island,instance,cell,pin,net,was"} { error "unexpected header in $metal_mapping: $header" }
set rows 0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] island name master pin net was
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the start" }
  if {[[$inst getMaster] getName] ne $master} { error "$name is a [[$inst getMaster] getName], not a $master" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne $was} { error "$name/$pin is on $old_name, the mapping says $was" }
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net]
    lappend new_nets $net
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched $was $old
  }
  $iterm connect $target
  dict set touched $net $target
  incr rows
}
close $channel
write_db $results/9_1_edit.odb

# ROUTE
# The global route keeps the touched nets to the change's layers, and the
# detailed router routes them first on their guides' layers. Every other net
# is held, so that the router moves none of its wires to make way. The
# detailed router keeps the base's range of layers, since it would route
# anew every net with wire above its top layer.
global_route -start_incremental
dict for {name net} $touched {
  if {![string match $metal_rip_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -first_nets [dict keys $touched] -no_timing
foreach net $held { $net setDoNotTouch 0 }
write_db $results/9_2_route.odb

lassign [read_extracted $results/9_2_route.spef] setup hold
report_checks -path_delay max -through [$block findNet metal_clear] -format full_clock_expanded > $reports/9_metal_setup.txt
report_checks -path_delay min -through [$block findNet metal_read_clear] -format full_clock_expanded > $reports/9_metal_hold.txt

# CHANGE COUNTS
set added {}
set removed {}
set moved {}
set resized {}
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $start_places $name]} {
    lappend added "$name $master"
    continue
  }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getPlacementStatus]]} { lappend moved $name }
  if {[dict get $start_masters $name] ne $master} { lappend resized "$name [dict get $start_masters $name] $master" }
}
dict for {name master} $start_masters {
  if {![dict exists $final_names $name]} { lappend removed "$name $master" }
}
set report [open $reports/9_metal.txt w]
puts $report [format "routed: setup %.2f ps, hold %.2f ps" $setup $hold]
puts $report "pins connected: $rows"
puts $report "cells added: [llength $added]"
foreach entry $added { puts $report "  $entry" }
puts $report "cells removed: [llength $removed]"
foreach entry $removed { puts $report "  $entry" }
puts $report "cells moved: [llength $moved]"
foreach entry $moved { puts $report "  $entry" }
puts $report "cells resized: [llength $resized]"
foreach entry $resized { puts $report "  $entry" }
puts $report "new nets: [llength $new_nets]"
foreach name $new_nets { puts $report "  $name" }
puts $report "nets whose pins changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
close $report

write_chain_report $reports/3_scan_chains.txt

# The final stage of the 1.0 flow takes the result from here.
write_db $results/5_eco.odb
write_def $results/5_eco.def
