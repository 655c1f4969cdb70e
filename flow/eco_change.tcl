source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/scan_chains.tcl

read_routed $::env(ECO_START)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# START
# Every start cell's place and status, to find what the change moved.
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the start database" }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc add_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { error "cannot create $name of $master" }
  foreach {pin net} $pins {
    if {[$::block findNet $net] eq "NULL"} { odb::dbNet_create $::block $net }
    [$cell findITerm $pin] connect [$::block findNet $net]
    touch [$::block findNet $net]
  }
  return $cell
}

# Moves every load of a net to another net, so that a gate can be put
# between the net and its loads.
proc move_loads {from to} {
  set source [net_of $from]
  set target [$::block findNet $to]
  if {$target eq "NULL"} { set target [odb::dbNet_create $::block $to] }
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $target
  }
  touch $source
  touch $target
}

# EDITS
# The nets below come from the 1.0 netlist, which rebuilds byte for byte from
# the 1.0 sources. Their functions, read from its logic:
#   _08092_  low when the pending stage and the west register both hold a
#            two-vector group; it feeds the pair term, the pending-valid and
#            credit term and, inverted, the conflict term
#   _08752_  a CONFIG in the pending stage that selects this slice
#   _08755_  CONFIG write bit (pending element)
#   net94    register address bit 1; _21267_ register address bit 0
#   _31474_  write data bit 0
#   _06770_  low in reset (the reset flop's inverted output)
#   _21270_  read value bit 0 into the first read-pipeline flop
foreach name {_08092_ _08752_ _08755_ net94 _21267_ _31474_ _06770_ _21270_} { net_of $name }

set flop_master [format $scan_flop_format 1 R]
set issue_flop [add_cell {u_config.pair_disable$_DFFE_PP_} $flop_master {QN eco_pair_disable_n D eco_pair_disable_next}]
add_cell eco_pair_disable_inv INVx1_ASAP7_75t_R {A eco_pair_disable_n Y eco_pair_disable}
add_cell eco_issue_write_gate AND4x1_ASAP7_75t_R {A _08752_ B _08755_ C net94 D _21267_ Y eco_issue_write}
add_cell eco_issue_write_inv INVx1_ASAP7_75t_R {A eco_issue_write Y eco_issue_write_n}
add_cell eco_pair_disable_mux OA221x2_ASAP7_75t_R {A1 eco_issue_write A2 eco_pair_disable B1 eco_issue_write_n
  B2 _31474_ C _06770_ Y eco_pair_disable_next}

# Pairing gate: with the bit set, neither entry counts as a two-vector group,
# so no pair and no conflict form.
move_loads _08092_ eco_two_vector_n
add_cell eco_pairing_gate OR2x2_ASAP7_75t_R {A _08092_ B eco_pair_disable Y eco_two_vector_n}

# Read value bit 0 of register 3.
move_loads _21270_ eco_read_value
add_cell eco_read_value_gate AO31x2_ASAP7_75t_R {A1 net94 A2 _21267_ A3 eco_pair_disable B _21270_ Y eco_read_value}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { lappend new_cells $inst }
}
write_db $results/7_1_edit.odb

# FILL
# The start is filled on every free site, so fill and decap are taken out in
# a window around the cells that the change connects to, and put back after
# routing.
set window_margin [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[lsearch -exact $new_cells $owner] >= 0} continue
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
proc fill_in_window {window} {
  lassign $window x0 y0 x1 y1
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend found $inst
  }
  return $found
}

set fill_removed 0
foreach inst [fill_in_window $window] {
  odb::dbInst_destroy $inst
  incr fill_removed
}

# PLACEMENT
# Each new cell starts at the middle of the start cells that it connects to,
# or of the new cells placed before it, and the detailed placer legalizes it
# with every start cell locked.
set pending $new_cells
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
        lassign [$owner getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs eq ""} { lappend left $inst; continue }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $pending]} { error "new cells with no placed neighbour: [lmap inst $left {$inst getName}]" }
  set pending $left
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} { $inst setPlacementStatus [lindex [dict get $start_places $name] 2] }
}
check_placement
global_connect
write_db $results/7_2_place.odb

# SCAN
# The flop joins the chain whose link between two neighbours it lengthens
# least, among the chains that are one flop shorter than the longest, so the
# chains stay within one flop of each other.
set chain_report $::env(ECO_START_CHAINS)
set chains [dict create]
set channel [open $chain_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+) \S+ \S+ \S+$} $line -> chain position name]} {
    dict lappend chains $chain [string map {\\ {}} $name]
  }
}
close $channel
set longest [tcl::mathfunc::max {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
lassign [$issue_flop getLocation] fx fy
set best {}
dict for {chain members} $chains {
  if {[llength $members] != $longest - 1} continue
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set from [$block findInst [lindex $members $position]]
    set to [$block findInst [lindex $members $position+1]]
    lassign [$from getLocation] ax ay
    lassign [$to getLocation] bx by
    set link [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq "" || $link < [lindex $best 0]} { set best [list $link $chain $position $from $to] }
  }
}
lassign $best link scan_chain scan_position scan_from scan_to
set scan_net [[$scan_to findITerm SI] getNet]
touch $scan_net
[$scan_to findITerm SI] disconnect
[$issue_flop findITerm SI] connect $scan_net
[$scan_to findITerm SI] connect [$block findNet eco_pair_disable_n]
set enable_net [[$scan_from findITerm SE] getNet]
[$issue_flop findITerm SE] connect $enable_net
touch $enable_net

# CLOCK
# The flop is clocked from the nearest leaf buffer of the ungated tree.
set leaf {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }] 0]
  if {$output eq "" || $output eq "NULL" || ![leaf_clock_net $output] || ![clock_net_free $output]} continue
  lassign [$inst getLocation] bx by
  set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
  if {$leaf eq "" || $distance < [lindex $leaf 0]} { set leaf [list $distance $inst $output] }
}
lassign $leaf distance leaf_buffer leaf_net
[$issue_flop findITerm CLK] connect $leaf_net
touch $leaf_net
write_db $results/7_3_scan_clock.odb

# ROUTE
# Only nets whose pins changed lose their wires; the incremental global route
# and the detailed router connect them again.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
write_db $results/7_4_route.odb

# REPAIR
# A round opens only where the routed change misses the 1.0 targets.
lassign [read_extracted $results/7_4_route.spef] setup hold
set report [open $reports/7_eco.txt w]
puts $report [format "routed: setup %.2f ps, hold %.2f ps; targets setup %.1f ps, hold %.1f ps" $setup $hold $eco_setup_target $eco_hold_target]
if {$setup < $eco_setup_target || $hold < $eco_hold_target} {
  set places [dict create]
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  # Start cells stay locked through repair as well as legalization, since
  # repair legalizes the buffers that it adds and would move neighbours.
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  if {$setup < $eco_setup_target} { repair_timing -setup -setup_margin $eco_setup_target }
  if {$hold < $eco_hold_target} { repair_timing -hold -hold_margin $eco_hold_target }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} { $inst setPlacementStatus [lindex [dict get $start_places $name] 2] }
  }
  check_placement
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set repaired [$net getName] $net }
    }
  }
  dict for {name net} $repaired {
    touch $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/7_repair_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  lassign [read_extracted $results/7_5_repair.spef] setup hold
  puts $report [format "repaired: setup %.2f ps, hold %.2f ps, %d nets routed again" $setup $hold [dict size $repaired]]
} else {
  puts $report "no repair round: the routed change meets the targets"
}
write_db $results/7_5_repair.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement
write_db $results/7_6_fill.odb

# CHANGE COUNTS
# Fill and decap are counted apart from the logic.
set added {}
set removed {}
set moved {}
set resized {}
set fill_placed [llength [fill_in_window $window]]
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $start_places $name]} {
    if {$master ni $fill_cells} { lappend added "$name $master" }
    continue
  }
  if {[lrange [dict get $start_places $name] 0 1] ne [$inst getLocation]} { lappend moved $name }
  if {[dict get $start_masters $name] ne $master && $master ni $fill_cells} { lappend resized "$name [dict get $start_masters $name] $master" }
}
dict for {name master} $start_masters {
  if {![dict exists $final_names $name] && $master ni $fill_cells} { lappend removed "$name $master" }
}
puts $report [format "fill and decap: %d removed and %d placed again in the window (%.2f %.2f) to (%.2f %.2f) um" \
  $fill_removed $fill_placed {*}[lmap value $window {microns $value}]]
puts $report "cells added: [llength $added]"
foreach entry $added { puts $report "  $entry" }
puts $report "cells removed: [llength $removed]"
foreach entry $removed { puts $report "  $entry" }
puts $report "cells moved: [llength $moved]"
foreach entry $moved { puts $report "  $entry" }
puts $report "cells resized: [llength $resized]"
foreach entry $resized { puts $report "  $entry" }
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
puts $report [format "scan: chain %d between %s and %s, %.2f um longer" $scan_chain [$scan_from getName] [$scan_to getName] [microns $link]]
puts $report [format "clock: %s from %s, %.2f um away" [$leaf_net getName] [$leaf_buffer getName] [microns $distance]]
close $report

# SCAN CHAINS
write_chain_report $reports/3_scan_chains.txt

# The final stage of the 1.0 flow takes the result from here.
write_db $results/5_eco.odb
write_def $results/5_eco.def
