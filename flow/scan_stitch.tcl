set block [ord::get_db_block]

# CHAIN ENDS
# A scan port must meet an ungated flop, as every west and east port does, so
# each chain starts on one of the westmost ungated flops and ends on one of
# the eastmost. An end flop that also drives an output port would give the
# timing model two outputs of one signal, so those are not taken as ends.
proc ungated {inst clock_net} {
  return [expr {[[$inst findITerm CLK] getNet] eq $clock_net}]
}

proc drives_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < [llength $nets]} {incr level} {
    set net [lindex $nets $level]
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} continue
      if {![regexp {^(INV|BUF)} [[$load getMaster] getName]]} continue
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return 0
}

set clock_net [[$block findBTerm $clock_port] getNet]
set flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_regex [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
  if {[ungated $inst $clock_net]} { lappend free_flops [list $inst $x $y] }
}
set free_flops [lsort -integer -index 1 $free_flops]
if {[llength $free_flops] < 2 * $scan_chain_count} { error "only [llength $free_flops] ungated flops for $scan_chain_count chains" }
set heads [lrange $free_flops 0 [expr {$scan_chain_count - 1}]]
set tails {}
foreach entry [lreverse [lrange $free_flops $scan_chain_count end]] {
  if {[llength $tails] == $scan_chain_count} break
  if {![drives_port [lindex $entry 0]]} { lappend tails $entry }
}
if {[llength $tails] < $scan_chain_count} { error "only [llength $tails] ungated flops free of output ports for the chain ends" }
set heads [lmap entry [lsort -integer -index 2 $heads] {lindex $entry 0}]
set tails [lmap entry [lsort -integer -index 2 $tails] {lindex $entry 0}]
set ends [concat $heads $tails]

# CHAIN MEMBERS
# The other flops are cut into equal stripes from south to north, one a
# chain, and each stripe is stitched from west to east between its ends.
set flops [lmap entry $flops {
  if {[lindex $entry 0] in $ends} continue
  set entry
}]
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [expr {[llength $flops] + [llength $ends]}]
set chains {}
set start 0
set inner [llength $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$inner / $scan_chain_count + ($chain < $inner % $scan_chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  set members [lmap entry [lsort -integer -index 1 $stripe] {lindex $entry 0}]
  lappend chains [concat [list [lindex $heads $chain]] $members [list [lindex $tails $chain]]]
  incr start $length
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Gates left without loads once the scan outputs are rewired are removed,
# back to the tie cell that held the port low.
proc remove_dead_drivers {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
set report [open $reports/3_scan_chains.txt w]
puts $report "# chain position instance x_um y_um polarity"
puts $report "# polarity: whether the bit shifted in on the chain's scan input sits inverted in this flop (every SDFH output is inverted)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [port_net $block "$scan_in_bus\[$chain\]"]
  set position 0
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$position"]
      $qn connect $net
    }
    lassign [$flop getLocation] x y
    set polarity [expr {$position % 2 ? "inverted" : "true"}]
    puts $report [format "%d %d %s %.3f %.3f %s" $chain $position [$flop getName] [microns $x] [microns $y] $polarity]
    incr position
  }
  set out [$block findBTerm "$scan_out_bus\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  remove_dead_drivers $block $old
  set polarity [expr {$position % 2 ? "inverted" : "true"}]
  puts $report [format "%d out %s - - %s" $chain [$out getName] $polarity]
}
close $report
puts "scan chains: $total flops in $scan_chain_count chains of [llength [lindex $chains end]] to [llength [lindex $chains 0]]"
