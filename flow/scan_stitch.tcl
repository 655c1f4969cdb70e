set block [ord::get_db_block]

# CHAIN MEMBERS
# Flops are cut into equal stripes from south to north, one a chain, and
# each stripe is stitched from west to east.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_regex [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  lappend chains [lmap entry [lsort -integer -index 1 $stripe] {lindex $entry 0}]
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
