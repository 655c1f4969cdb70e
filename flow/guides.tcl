set block [ord::get_db_block]
set column_width [expr {$core_width / $column_count}]

proc guide {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  return [llength $members]
}

# MEMBERS BY NAME
set label [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  set name [plain_name $inst]
  if {[regexp $lane_column_regex $name -> column]} {
    dict set label $inst lane_$column
  } elseif {[regexp $accumulator_regex $name]} {
    dict set label $inst channel
  } elseif {[regexp $control_regex $name]} {
    dict set label $inst control
  } elseif {[regexp $fill_regex $name]} {
    dict set label $inst fill
  } else {
    lappend free $inst
  }
}

# MEMBERS BY CONNECTION
# Synthesis names only the registers, so a gate joins the guide of the
# registers around it when all of its labelled neighbours agree.
for {set round 0} {$round < $guide_rounds} {incr round} {
  set found {}
  set still {}
  foreach inst $free {
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $guide_fanout} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $label $neighbour]} { dict set near [dict get $label $neighbour] 1 }
      }
    }
    if {[dict size $near] == 1} {
      lappend found $inst [lindex [dict keys $near] 0]
    } else {
      lappend still $inst
    }
  }
  if {$found eq ""} break
  foreach {inst name} $found { dict set label $inst $name }
  set free $still
}
set members [dict create]
dict for {inst name} $label { dict lappend members $name $inst }
set free [concat $free [dict get $members channel]]

# BOXES
set report [open $reports/2_guides.txt w]
set top [expr {$south_margin + $core_height - $guide_gap}]
set left $core_inset
set right [expr {$core_inset + $core_width}]
for {set column 0} {$column < $column_count} {incr column} {
  set x0 [expr {$column == 0 ? $left + $control_width + $guide_gap : $left + $column * $column_width + $guide_gap}]
  set x1 [expr {$column == $column_count - 1 ? $right : $left + ($column + 1) * $column_width - $guide_gap}]
  set box [list $x0 $accumulator_reach $x1 $top]
  puts $report "lane_$column {$box} [guide lane_$column $box [dict get $members lane_$column]]"
}
set box [list $left $accumulator_reach [expr {$left + $control_width}] $top]
puts $report "control {$box} [guide control $box [dict get $members control]]"
set middle [expr {$left + $core_width / 2}]
set box [list [expr {$middle - $fill_column_width / 2}] 0 [expr {$middle + $fill_column_width / 2}] [expr {$sram_height + $sram_halo}]]
puts $report "fill {$box} [guide fill $box [dict get $members fill]]"
puts $report "free [llength $free]"
close $report
