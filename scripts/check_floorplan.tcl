set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/spare/settings.tcl
source $root/scripts/used_spares.tcl

# TOLERANCES
# Repair buffers come on top of the sized cells after the floorplan.
set utilization_below 0.015
set utilization_above 0.04
set aspect_tolerance 0.01
set clock_offset 2.0

set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
  puts "FAIL cannot read $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}] $text"
  if {!$ok} { incr ::failures }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE AND UTILIZATION
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $core_aspect) <= $aspect_tolerance}] \
  [format "outline %.3f x %.3f um, north edge %.3f times the height" $die_width $die_height $aspect]
if {$core_width ne ""} {
  result [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}] \
    [format "core %.3f x %.3f um, frozen at %s x %s um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {$utilization >= $core_utilization - $utilization_below && $utilization <= $core_utilization + $utilization_above}] \
  [format "utilization %.1f%%, target %.1f%% (-%.1f to +%.1f points)" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_below}] [expr {100 * $utilization_above}]]

# KEEP-OUTS
set keepout [expr {round($edge_keepout * $dbu)}]
set covered {west 0 east 0}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMin] + $keepout} { dict set covered west 1 }
  if {[$box xMax] >= [$die xMax] && [$box xMin] <= [$die xMax] - $keepout} { dict set covered east 1 }
}
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout} { lappend intruders [$inst getName] }
}
result [expr {[dict get $covered west] && [dict get $covered east]}] "placement blockages of $edge_keepout um along the west and east edges"
result [expr {$intruders eq ""}] "no cell within $edge_keepout um of the west and east edges ([llength $intruders] found)"

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return none
}

set misplaced {}
set sides {north 0 west 0 east 0 south 0 inside 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  dict incr sides $side
  set layer [pin_layer $bterm]
  set name [$bterm getName]
  switch $side {
    north { set allowed $north_layers }
    west - east { set allowed $side_layers }
    default { set allowed {} }
  }
  if {$layer ni $allowed} { lappend misplaced "$name ($side, $layer)" }
  set expected [dict get {n north w west e east c north} [string index $name 0]]
  if {$expected ne $side} { lappend misplaced "$name ($side)" }
}
result [expr {[dict get $sides south] == 0 && [dict get $sides inside] == 0}] \
  "pins by side: [dict get $sides north] north, [dict get $sides west] west, [dict get $sides east] east, [dict get $sides south] south"
result [expr {$misplaced eq ""}] "pins on their own side and layers: [llength $misplaced] wrong [lrange $misplaced 0 2]"
set clock [$block findBTerm $clock_port]
set clock_x [um [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2}]]
result [expr {[pin_side $clock] eq "north" && abs($clock_x - $die_width / 2) <= $clock_offset}] \
  [format "clock pin at %.3f um on the north edge, middle %.3f um" $clock_x [expr {$die_width / 2}]]

proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { lappend found [list -1 $bterm] }
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} { lappend found [list $index $bterm] }
  }
  return [lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
}

set offsets_differ {}
set compared 0
foreach pair [concat $fill_buses $upper_buses] {
  lassign $pair west east
  set west_bits [bits $west]
  set east_bits [bits $east]
  if {[llength $west_bits] != [llength $east_bits] || [llength $west_bits] == 0} {
    lappend offsets_differ "$west/$east widths"
    continue
  }
  foreach w $west_bits e $east_bits {
    incr compared
    set wy [expr {[[$w getBBox] yMin] + [[$w getBBox] yMax]}]
    set ey [expr {[[$e getBBox] yMin] + [[$e getBBox] yMax]}]
    if {$wy != $ey || [pin_layer $w] ne [pin_layer $e]} { lappend offsets_differ "[$w getName]/[$e getName]" }
  }
}
result [expr {$offsets_differ eq ""}] "$compared west and east pin pairs at identical offsets and layers: [llength $offsets_differ] differ [lrange $offsets_differ 0 2]"

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sram_faults {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} { lappend sram_faults "[$inst getName] not on the south edge" }
  if {([$box xMin] - [$die xMin]) % $site_width} { lappend sram_faults "[$inst getName] off the site grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend sram_faults "[$inst getName] not fixed" }
}
foreach {west east} $srams {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend sram_faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other"
  }
}
result [expr {[llength $srams] == 8 && $sram_faults eq ""}] \
  "[llength $srams] SRAMs along the south edge, in facing pairs [join $sram_faults {; }]"

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[pin_layer $bterm] ni {none M1 M2 M3 M4 M5 M6 M7}} { lappend high [$bterm getName] }
}
result [expr {$high eq ""}] "wires and pins on M1 to M7 only: [llength [lsort -unique $high]] above"

# SCAN CHAINS
# Repair buffers may stand anywhere along a chain, so each hop is followed
# through buffers to the next scan input or the scan output port.
proc next_hop {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp $::scan_flop_regex [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set hop [next_hop [$term getNet] $port [expr {$depth - 1}]]
        if {$hop ne ""} { return $hop }
      }
    }
  }
  return {}
}

set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in [$block findBTerm "$scan_in_bus\[$chain\]"]
  set out [$block findBTerm "$scan_out_bus\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} { lappend chain_faults "chain $chain has no ports"; continue }
  if {[pin_side $in] ne "west" || [pin_side $out] ne "east"} { lappend chain_faults "chain $chain not west to east" }
  set net [$in getNet]
  set length 0
  while 1 {
    set hop [next_hop $net [$out getName] 8]
    if {$hop eq ""} { lappend chain_faults "chain $chain breaks after $length flops"; break }
    lassign $hop kind object
    if {$kind eq "port"} break
    if {[dict exists $visited [$object getName]]} { lappend chain_faults "chain $chain meets [$object getName] again"; break }
    dict set visited [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_faults "chain $chain ends open at [$object getName]"; break }
  }
  lappend lengths $length
}
# Spare flops stay off the chains until a change joins one, so they are
# counted apart, and one found on a chain is a fault. USED_SPARES may name
# the mapping table of a metal-only change (island,instance,cell,pin,net,was),
# and a spare flop that it connects is a scan flop like any other.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used_spares [read_used_spares $::env(USED_SPARES)]
  foreach instance [dict keys $used_spares] {
    if {[$block findInst $instance] eq "NULL"} {
      puts "FAIL used spare $instance of the mapping is not in the design"
      exit 1
    }
  }
}

set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_regex [[$inst getMaster] getName]]} continue
  if {[dict exists $used_spares [$inst getName]]} {
    incr scan_flops
    incr used_flops
  } elseif {[string match "$spare_prefix*" [$inst getName]]} {
    incr spare_flops
    if {[dict exists $visited [$inst getName]]} { lappend chain_faults "spare flop [$inst getName] on a chain" }
  } else {
    incr scan_flops
  }
}
set shortest [expr {$lengths eq "" ? 0 : [tcl::mathfunc::min {*}$lengths]}]
set longest [expr {$lengths eq "" ? 0 : [tcl::mathfunc::max {*}$lengths]}]
set used_note [expr {[dict size $used_spares] ? " ($used_flops used spare flops among them)" : ""}]
result [expr {[llength $lengths] == $scan_chain_count && $chain_faults eq "" && $longest - $shortest <= 1 && [dict size $visited] == $scan_flops}] \
  "[llength $lengths] scan chains of $shortest to $longest flops, [dict size $visited] of $scan_flops scan flops$used_note, $spare_flops spare flops off the chains [join [lrange $chain_faults 0 2] {; }]"

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
