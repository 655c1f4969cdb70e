source [file dirname [info script]]/stage.tcl

# SPARE-CELL BASE
# Islands of spare cells go into the free sites of the release 1.1 routed
# layout. No start cell moves, resizes or goes, the clock tree is not
# touched, and only the new tie nets are routed.
read_routed $::env(SPARE_START)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} { error "the start already holds [$inst getName]" }
}

# PLAN
# The regions come from the floorplan: the core, the column pitch, the
# configuration strip and the SRAM row with its halos. Points are in um.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend srams [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set srams [lsort -real -index 0 $srams]
if {[llength $srams] != 2 * [llength $sram_pairs]} { error "found [llength $srams] SRAMs" }
set sram_top [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 3}]]
set logic_y0 [expr {$sram_top + $sram_halo}]
set column_pitch [expr {($core_x1 - $core_x0) / $column_count}]

# plan_points REGION NAME_STEM BOX ACROSS DOWN: islands on a grid of
# ACROSS by DOWN cells of BOX, each at the middle of its cell.
set plan {}
proc plan_points {region stem box across down} {
  lassign $box x0 y0 x1 y1
  set index 0
  for {set a 0} {$a < $across} {incr a} {
    for {set d 0} {$d < $down} {incr d} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $a + 1) / (2.0 * $across)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $d + 1) / (2.0 * $down)}]
      set name [expr {$across * $down == 1 ? $stem : "$stem$index"}]
      lappend ::plan [list $name $region $x $y $box]
      incr index
    }
  }
}

plan_points configuration cfg [list $core_x0 $logic_y0 [expr {$core_x0 + $control_width}] $core_y1] 1 $spare_control_count
lassign $spare_column_grid across down
for {set column 0} {$column < $column_count} {incr column} {
  set x0 [expr {$core_x0 + $column * $column_pitch + ($column == 0 ? $control_width : 0)}]
  set x1 [expr {$core_x0 + ($column + 1) * $column_pitch}]
  plan_points "column $column" col$column [list $x0 $logic_y0 $x1 $core_y1] $across $down
}
# The SRAM row from west to east: the west fill port strip, then a channel
# inside each pair and a gap between neighbouring pairs, the middle gap being
# the fill register column, and the east fill port strip.
set middle [expr {($core_x0 + $core_x1) / 2}]
plan_points "west fill ports" west [list $core_x0 $core_y0 [expr {[lindex $srams 0 0] - $sram_halo}] $sram_top] 1 1
set gap_index 0
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
  set x0 [expr {[lindex $srams $index 2] + $sram_halo}]
  set x1 [expr {[lindex $srams $index+1 0] - $sram_halo}]
  set box [list $x0 $core_y0 $x1 $sram_top]
  if {$index % 2 == 0} {
    set pair [expr {$index / 2}]
    plan_points "channel $pair" chan$pair $box 1 $spare_channel_count
  } elseif {$x0 < $middle && $x1 > $middle} {
    plan_points "fill register column" fill $box 1 1
  } else {
    plan_points "gap between pairs" gap$gap_index $box 1 1
    incr gap_index
  }
}
plan_points "east fill ports" east [list [expr {[lindex $srams end 2] + $sram_halo}] $core_y0 $core_x1 $sram_top] 1 1

# ISLAND CELLS
set island_width 0.0
set island_cells {}
foreach {kind master count tie pins} $spare_mix {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "no cell $master" }
  for {set n 0} {$n < $count} {incr n} {
    lappend island_cells [list $kind $n $cell_master $tie $pins]
    set island_width [expr {$island_width + [microns [$cell_master getWidth]]}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc fill_cell {inst} { expr {[[$inst getMaster] getName] in $::fill_cells} }

# Fill and decap cells that overlap a window, and their row length in um.
proc fill_in_window {window} {
  lassign [lmap value $window {expr {round($value * $::dbu)}}] x0 y0 x1 y1
  set found {}
  set length 0
  foreach inst [$::block getInsts] {
    if {![fill_cell $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend found $inst
    set length [expr {$length + [microns [$box dx]]}]
  }
  return [list $found $length]
}

# FLOPS
# The flop is the widest spare and does not fit every region (the gaps
# between neighbouring SRAM pairs are narrower than it), so each island's flop
# goes first, to the run of fill nearest its planned point that holds it
# clear of the SRAM halos; the other cells follow it into a window around the
# planned point.
set halos {}
foreach box $srams {
  lassign $box x0 y0 x1 y1
  lappend halos [lmap value [list [expr {$x0 - $sram_halo}] [expr {$y0 - $sram_halo}] [expr {$x1 + $sram_halo}] \
    [expr {$y1 + $sram_halo}]] {expr {round($value * $dbu)}}]
}
proc in_halo {x0 y0 x1 y1} {
  foreach box $::halos {
    lassign $box a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} { return 1 }
  }
  return 0
}

# Runs of fill side by side in a row, {x0 x1 y top orientation} in database
# units.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![fill_cell $inst]} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
set runs {}
dict for {y spans} $fill_by_row {
  set run {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b top orient
    if {$run ne "" && $a == [lindex $run 1]} {
      lset run 1 $b
    } else {
      if {$run ne ""} { lappend runs $run }
      set run [list $a $b $y $top $orient]
    }
  }
  if {$run ne ""} { lappend runs $run }
}
set flop_width [[lindex [lsearch -inline -index 0 $island_cells sdff] 2] getWidth]
set flop_spots [dict create]
set fill_removed 0
foreach entry $plan {
  lassign $entry island region px py
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  set best {}
  set index 0
  foreach run $runs {
    lassign $run a b ry top orient
    if {$b - $a >= $flop_width} {
      # The flop's place in the run nearest the point, on the site grid.
      set fx [expr {min(max($x - $flop_width / 2, $a), $b - $flop_width)}]
      set fx [expr {$a + (($fx - $a) / $site_width) * $site_width}]
      if {![in_halo $fx $ry [expr {$fx + $flop_width}] $top]} {
        set distance [expr {abs($fx + $flop_width / 2 - $x) + abs(($ry + $top) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $fx $ry $top $orient] }
      }
    }
    incr index
  }
  if {$best eq ""} { error "no room for the flop of island $island" }
  lassign $best distance index fx ry top orient
  # The run is split around the flop, and the fill under it goes.
  lassign [lindex $runs $index] a b
  set runs [lreplace $runs $index $index [list $a $fx $ry $top $orient] [list [expr {$fx + $flop_width}] $b $ry $top $orient]]
  foreach inst [$block getInsts] {
    if {![fill_cell $inst]} continue
    set box [$inst getBBox]
    if {[$box yMin] != $ry || [$box xMax] <= $fx || [$box xMin] >= $fx + $flop_width} continue
    odb::dbInst_destroy $inst
    incr fill_removed
  }
  dict set flop_spots $island [list $fx $ry $orient]
}

# OTHER CELLS
set island_report {}
foreach entry $plan {
  lassign $entry island region px py box
  # Window
  set half $spare_window_start
  while 1 {
    set window [list [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]
    lassign [fill_in_window $window] found length
    if {$length >= $spare_window_room * ($island_width - [microns $flop_width])} break
    set half [expr {$half + $spare_window_step}]
    if {$half > 20} { error "no room for island $island near ($px, $py)" }
  }
  foreach inst $found { odb::dbInst_destroy $inst }
  incr fill_removed [llength $found]
  # Cells start in three rows around the planned point; the detailed placer
  # then takes each to the nearest free site.
  set row_length [expr {$island_width / 3.0}]
  set x [expr {$px - $row_length / 2}]
  set y [expr {$py - 1.5 * $row_height / double($dbu)}]
  set used 0.0
  set members {}
  foreach cell $island_cells {
    lassign $cell kind n master
    set name "$spare_prefix${island}_${kind}_$n"
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    if {$kind eq "sdff"} {
      lassign [dict get $flop_spots $island] fx fy orient
      $inst setOrient $orient
      $inst setLocation $fx $fy
      $inst setPlacementStatus LOCKED
      lappend members $inst
      continue
    }
    set width [microns [$master getWidth]]
    if {$used + $width > $row_length + 0.5} {
      set used 0.0
      set y [expr {$y + $row_height / double($dbu)}]
    }
    $inst setLocation [expr {int(round(($x + $used) * $dbu / $site_width)) * $site_width}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $width}]
    lappend members $inst
  }
  dict set island_members $island $members
  lappend island_report [list $island $region $px $py $half [llength $found]]
}

# Every other cell is locked through legalization, and gets its status back.
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 2]
  } elseif {[string match "$spare_prefix*" $name]} {
    $inst setPlacementStatus LOCKED
  } elseif {[fill_cell $inst]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
write_db $results/8_1_place.odb

# TIES
# Each island holds its spares' inputs through its own two tie cells.
set new_nets {}
dict for {island members} $island_members {
  set ties [dict create]
  foreach {level tie} [list high $spare_tie_high low $spare_tie_low] {
    lassign $tie kind pin
    set net_name "$spare_prefix${island}_tie_$level"
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} { error "cannot create net $net_name" }
    [[$block findInst "$spare_prefix${island}_${kind}_0"] findITerm $pin] connect $net
    dict set ties $level $net
    lappend new_nets $net
  }
  foreach cell $island_cells {
    lassign $cell kind n master tie pins
    if {$tie eq "-"} continue
    set inst [$block findInst "$spare_prefix${island}_${kind}_$n"]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
      $iterm connect [dict get $ties $tie]
    }
  }
}
global_connect
write_db $results/8_2_ties.odb

# ROUTE
# Only the tie nets are new; the incremental global route and the detailed
# router connect them and leave routed nets as they are where they can.
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
write_db $results/8_3_route.odb

lassign [read_extracted $results/8_3_route.spef] setup hold

# FILL
filler_placement $fill_cells
global_connect
check_placement
write_db $results/8_4_fill.odb

# REPORT
set report [open $reports/8_spare.txt w]
puts $report [format "routed: setup %.2f ps, hold %.2f ps" $setup $hold]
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
    if {![fill_cell $inst]} { lappend added "$name $master" }
    continue
  }
  if {[lrange [dict get $start_places $name] 0 1] ne [$inst getLocation]} { lappend moved $name }
  if {[dict get $start_masters $name] ne $master && ![fill_cell $inst]} { lappend resized "$name [dict get $start_masters $name] $master" }
}
dict for {name master} $start_masters {
  if {![dict exists $final_names $name] && $master ni $fill_cells} { lappend removed "$name $master" }
}
puts $report "[llength $plan] islands of [llength $island_cells] cells, each [format %.3f $island_width] um of row"
puts $report "fill and decap: $fill_removed removed in the islands' windows, free sites filled again"
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
foreach entry $removed { puts $report "  $entry" }
puts $report "cells moved: [llength $moved]"
foreach entry $moved { puts $report "  $entry" }
puts $report "cells resized: [llength $resized]"
foreach entry $resized { puts $report "  $entry" }
puts $report "new nets: [llength $new_nets]"
close $report

# The plan with each island's window, for the island table's generator.
set table [open $reports/8_spare_plan.csv w]
puts $table "island,region,planned_x_um,planned_y_um,region_x0_um,region_y0_um,region_x1_um,region_y1_um,window_half_um,fill_removed"
foreach entry $plan row $island_report {
  lassign $entry island region px py box
  lassign $row - - - - half count
  puts $table [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.1f,%d" $island $region $px $py {*}$box $half $count]
}
close $table

# The chains are release 1.1's: no spare flop joins one.
file copy -force $::env(SPARE_START_CHAINS) $reports/3_scan_chains.txt

# The final stage of the 1.0 flow takes the result from here.
write_db $results/5_eco.odb
write_def $results/5_eco.def
