proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {floor($value * $dbu / $grid) * $grid / double($dbu)}]
}

proc on_track {layer axis value} {
  foreach {name x_offset x_pitch y_offset y_pitch} $::tracks {
    if {$name ne $layer} continue
    set offset [set ${axis}_offset]
    set pitch [set ${axis}_pitch]
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
  }
  error "no tracks for $layer"
}

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq ""} { error "no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins go evenly from low to high along an edge, alternating between layers.
proc spread_pins {edge pins layers low high} {
  set width [microns [[[ord::get_db_block] getDieArea] xMax]]
  set height [microns [[[ord::get_db_block] getDieArea] yMax]]
  set count [llength $pins]
  set step [expr {($high - $low) / double($count)}]
  set axis [expr {$edge eq "north" ? "x" : "y"}]
  set tech [[ord::get_db] getTech]
  set last {}
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer $axis [expr {$low + ($index + 0.5) * $step}]]
    if {[dict exists $last $layer] && $along <= [dict get $last $layer]} {
      error "pins on $edge too dense for $layer at $pin"
    }
    dict set last $layer $along
    set wire [microns [[$tech findLayer $layer] getWidth]]
    set depth $::pin_length
    switch $edge {
      north { set location [list $along [expr {$height - $depth / 2}]]; set size [list $wire $depth] }
      west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $wire] }
      east  { set location [list [expr {$width - $depth / 2}] $along]; set size [list $depth $wire] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend missing [$bterm getName] }
  }
  if {$missing ne ""} { error "[llength $missing] pins unplaced, such as [lrange $missing 0 4]" }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name unplaced"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults ne ""} { error "illegal macro placement: [join $faults {; }]" }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {$open ne ""} { error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set areas [dict create cells 0.0 taps 0.0 srams 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas srams [expr {[dict get $areas srams] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $::tap_master} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {![$master isFiller]} {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas srams]}]
  set out [open $file w]
  puts $out [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
  dict for {kind area} $areas { puts $out [format "%-6s %9.1f um2" $kind $area] }
  puts $out [format "utilization %.1f %%" [expr {100 * $used / $core_area}]]
  close $out
  puts [format "utilization %.1f %% of %.1f um2" [expr {100 * $used / $core_area}] $core_area]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc check_constraints {file} {
  check_setup -verbose > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: .*} $text warning]} {
    error "constraint check: $warning (see $file)"
  }
}

# The buffer tree below a port, level by level.
proc report_fanout {port file} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set out [open $file w]
  set level 0
  set buffers 0
  while {$nets ne ""} {
    set next {}
    set sinks 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend next [[lindex $outputs 0] getNet]
          incr buffers
        } else {
          incr sinks
        }
      }
    }
    puts $out "level $level: [llength $nets] nets, $sinks sinks"
    set nets [lsearch -all -inline -not $next NULL]
    incr level
  }
  puts $out "buffers $buffers"
  close $out
}

proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-50s %s" slack stages start end]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
        incr stages
      }
    }
    puts $out [format "%-9.1f %-6d %-50s %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# Congested gcells from the router's report, counted in the fill band and in
# each column above it.
proc report_overflow {congestion band file} {
  set core [[ord::get_db_block] getCoreArea]
  set column_width [expr {[microns [$core dx]] / $::column_count}]
  set counts [dict create band 0]
  for {set column 0} {$column < $::column_count} {incr column} { dict set counts column_$column 0 }
  set total 0
  if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow 0
    while {[gets $channel line] >= 0} {
      regexp {congestion:\s*(\d+)} $line -> overflow
      if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
      incr total $overflow
      if {$y0 < [lindex $band 3]} {
        dict incr counts band $overflow
      } else {
        set column [expr {min($::column_count - 1, max(0, int((($x0 + $x1) / 2 - [microns [$core xMin]]) / $column_width)))}]
        dict incr counts column_$column $overflow
      }
    }
    close $channel
  }
  set out [open $file w]
  puts $out "gcell edges over the adjusted capacity, in tracks"
  puts $out "total $total"
  dict for {area count} $counts { puts $out "$area $count" }
  close $out
  puts "global route: $total tracks over the adjusted capacity"
}

# M6 tracks across the fill band against the supply straps that cover them.
proc report_fill_band {band file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  lassign $band x0 y0 x1 y1
  set layer [$tech findLayer M6]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set tracks [lmap y [$grid getGridY] { if {$y >= $y0 * $dbu && $y <= $y1 * $dbu} { set y } else continue }]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box dx] < [$box dy]} continue
        if {[$box yMax] < $y0 * $dbu || [$box yMin] > $y1 * $dbu} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  set blocked 0
  foreach y $tracks {
    foreach strap $straps {
      if {$y > [lindex $strap 0] - $reach && $y < [lindex $strap 1] + $reach} { incr blocked; break }
    }
  }
  set free [expr {[llength $tracks] - $blocked}]
  set routable [expr {int($free * (1 - $::m6_adjustment))}]
  set wires 0
  foreach pair $::fill_buses { incr wires [llength [bus_bits [lindex $pair 0]]] }
  set out [open $file w]
  puts $out [format "fill band %.2f to %.2f um" $y0 $y1]
  puts $out "M6 tracks [llength $tracks]"
  puts $out "M6 straps [llength $straps], covering $blocked tracks"
  puts $out "M6 tracks free $free, for global routing $routable"
  puts $out "fill wires $wires"
  puts $out "M6 tracks left [expr {$routable - $wires}]"
  close $out
}

# Share of each column's named registers that lie within the column.
proc report_columns {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $::column_count}]
  set inside [dict create]
  set total [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::lane_column_regex [plain_name $inst] -> column]} continue
    lassign [$inst getLocation] x y
    set at [expr {int(($x - [$core xMin]) / $width)}]
    dict incr total $column
    dict incr inside $column [expr {$at == $column}]
  }
  set out [open $file w]
  puts $out "column registers inside"
  dict for {column count} $total {
    puts $out [format "%d %d %.1f%%" $column $count [expr {100.0 * [dict get $inside $column] / $count}]]
  }
  close $out
}

# Whether a clock net reaches the clock port through buffers alone.
proc clock_net_free {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port} { return 1 }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
  }
}

# The supply pins keep their shapes on the given layers only. Returns the
# number of pins left with no shape.
proc keep_supply_pin_shapes {layers} {
  set empty 0
  foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] in $layers} {
            lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {$kept eq ""} { incr empty }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
        $bpin setPlacementStatus FIRM
      }
    }
  }
  return $empty
}

# Whether a net drives the clock pins of registers or clock gates.
proc leaf_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}

# Late arrival of the rising clock at a pin at the slow corner, in ps.
proc clock_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no clock arrival at $pin" }
  return $late
}

# Midway between the earliest and the latest register clock arrival, in ps.
proc register_clock_middle {} {
  sta::with_output_to_variable text { report_clock_latency -scenes slow }
  regexp {\n\s*([-\d.]+)\s+network latency} $text -> early
  regexp {\n\s+([-\d.]+) network latency} $text -> late
  return [expr {($early + $late) / 2}]
}

# A macro's clock pins get a buffer of their own beside them. It is fed from
# the net ahead of one of the nearest leaf buffers of the ungated tree, or from
# the net ahead of that, and its size is one of a list. The feed and size that
# bring the pins nearest to the middle of the register arrivals are kept.
proc hang_macro_clock {macro masters target} {
  set block [ord::get_db_block]
  lassign [[$macro findITerm [lindex $::sram_clock_pins 0]] getAvgXY] found x y
  if {!$found} { lassign [$macro getLocation] x y }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm getNet } else continue
    }] NULL]
    if {[llength $output] != 1 || ![leaf_clock_net [lindex $output 0]] || ![clock_net_free [lindex $output 0]]} continue
    lassign [$inst getLocation] bx by
    lappend leaves [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
  }
  set feeds {}
  foreach entry [lrange [lsort -integer -index 0 $leaves] 0 $::sram_clock_candidates-1] {
    set net [buffer_input_net [lindex $entry 1]]
    lappend feeds $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend feeds [buffer_input_net [$iterm getInst]]
      }
    }
  }
  set feeds [lsort -unique [lsearch -all -inline -not $feeds NULL]]
  if {$feeds eq ""} { error "no leaf buffer of the ungated tree for [$macro getName]" }

  set name "[string map {\\ {} . _ [ _ ] _} [$macro getName]]_clock"
  set db [ord::get_db]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $masters 0]] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  foreach pin $::sram_clock_pins { [$macro findITerm $pin] connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pin "[$macro getName]/[lindex $::sram_clock_pins 0]"
  set best {}
  foreach feed $feeds {
    [$buffer findITerm A] connect $feed
    foreach master $masters {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set gap [expr {abs([clock_arrival $pin] - $target)}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $feed $master] }
    }
  }
  lassign $best gap feed master
  [$buffer findITerm A] connect $feed
  $buffer swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  return [format "%s %s %s %.1f" [$macro getName] [$feed getName] $master [clock_arrival $pin]]
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc report_clock_tree {file} {
  report_clock_latency -scenes slow > $file
  report_clock_skew -scenes slow >> $file
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "is_clock"]
  foreach pin $pins {
    report_arrival -scene slow $pin >> $file
  }
}

# The slow and the fast corner. The kit has one view of the SRAM, and a
# library name is read only once, so the fast corner gets a renamed copy.
proc read_corners {folder} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  read_liberty -corner slow $::sram_lib
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  file mkdir $folder
  set channel [open $::sram_lib]
  set text [read $channel]
  close $channel
  set copy $folder/[file rootname [file tail $::sram_lib]]_fast.lib
  set channel [open $copy w]
  puts -nonewline $channel [regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_fast)}]
  close $channel
  read_liberty -corner fast $copy
}

# A routed stage starts from the database with both corners, the constraints
# read after the tree and propagated clocks.
proc read_routed {odb} {
  read_db $odb
  read_corners [file dirname $odb]/lib
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::rc_script
}

# Extraction annotates the first corner only, so each corner reads the
# parasitics back. Returns the worst setup and hold slack in ps.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The channels between facing SRAMs, as {xMin yMin xMax yMax} in database units.
proc sram_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    if {abs($gap - $::sram_channel * $dbu) > 0.054 * $dbu} continue
    lappend channels [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
  if {[llength $channels] != [llength $::sram_pairs]} {
    error "found [llength $channels] SRAM channels, expected [llength $::sram_pairs]"
  }
  return $channels
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc channel_of {channels point} {
  lassign $point x y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
    incr index
  }
  return -1
}

# The loads that a hold buffer reaches through other hold buffers.
proc hold_buffer_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {$next eq $inst} continue
      if {[regexp {^hold\d+$} [$next getName]]} {
        lappend loads {*}[hold_buffer_loads $next]
      } else {
        lappend loads $next
      }
    }
  }
  return $loads
}

# A hold buffer that repair put into an SRAM channel stays there where it
# serves an SRAM input or a cell of that channel, such as an accumulator
# register. Returns the others, each with the middle of its loads outside
# the channels, and counts every kind in the dictionary named by counts.
proc channel_hold_buffers {channels counts_name} {
  upvar $counts_name counts
  set counts [dict create sram 0 local 0 other 0]
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set channel [channel_of $channels [inst_center $inst]]
    if {$channel < 0} continue
    set loads [hold_buffer_loads $inst]
    if {[llength [lmap load $loads { if {[[$load getMaster] isBlock]} { set load } else continue }]]} {
      dict incr counts sram
      continue
    }
    set outside [lmap load $loads { if {[channel_of $channels [inst_center $load]] != $channel} { set load } else continue }]
    if {$outside eq ""} {
      dict incr counts local
      continue
    }
    dict incr counts other
    set x 0
    set y 0
    foreach load $outside {
      lassign [inst_center $load] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    lappend others [list $inst [expr {$x / [llength $outside]}] [expr {$y / [llength $outside]}]]
  }
  return $others
}

# Moves the other hold buffers to the middle of their loads, or above the
# channel where that middle falls inside one, and legalizes. Legalization can
# push a buffer back into a crowded channel, so a later round puts it above
# its channel, two rows higher each time. With move 0 the buffers are only
# counted.
proc clear_sram_channels {file move} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set channels [sram_channels]
  set others [channel_hold_buffers $channels counts]
  set found [dict get $counts other]
  set moved 0
  set round 0
  while {$move && $others ne "" && $round < 4} {
    foreach other $others {
      lassign $other inst x y
      set inside [channel_of $channels [list $x $y]]
      if {$inside < 0 && $round > 0} { set inside [channel_of $channels [inst_center $inst]] }
      if {$inside >= 0} {
        set y [expr {[lindex $channels $inside 3] + round($::sram_halo * $dbu) + 2 * $round * $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    detailed_placement
    set others [channel_hold_buffers $channels counts]
    incr round
  }
  set out [open $file w]
  puts $out "hold buffers in the SRAM channels"
  puts $out "toward SRAM inputs [dict get $counts sram]"
  puts $out "toward cells of the same channel [dict get $counts local]"
  puts $out "toward other cells [dict get $counts other]"
  if {$move} { puts $out "found $found toward other cells, $moved moves in $round rounds" }
  close $out
  if {$move && $others ne ""} { error "[llength $others] hold buffers stay in the SRAM channels (see $file)" }
}
