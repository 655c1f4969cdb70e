set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Flops are rebuilt in place because the scan flop has two more pins than
# the plain one, which swapMaster refuses.
set flops [lmap inst [$block getInsts] {
  if {![regexp $plain_flop_regex [[$inst getMaster] getName]]} continue
  set inst
}]
set swapped [dict create]
foreach inst $flops {
  regexp $plain_flop_regex [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster [format $scan_flop_format $drive $vt]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

set out [open $reports/2_scan_swap.txt w]
dict for {master count} $swapped { puts $out "$master $count" }
close $out
puts "scan swap: [llength $flops] flops"
