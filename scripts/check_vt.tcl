set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# LIMIT
set slvt_limit 0.32

# FINAL NETLIST
if {![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)]} {
  puts "FAIL cannot read [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : {NETLIST}}]"
  exit 1
}
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design $design

# CELLS BY THRESHOLD
# Fill, decap and tap cells carry no logic and have no timing views, so they
# are left out of both counts.
set physical [concat $fill_cells [list $tap_master]]
set counts [dict create]
foreach tag $vt_tags { dict set counts $tag 0 }
set left_out 0
set srams 0
set unknown {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $physical} {
    incr left_out
  } elseif {$master eq $sram_master} {
    incr srams
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag] && $tag in $vt_tags \
      && [get_lib_cells -quiet */$master] ne ""} {
    dict incr counts $tag
  } else {
    lappend unknown $master
  }
}
set unknown [lsort -unique $unknown]

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(NETLIST)"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts "standard cells $total, with $srams SRAMs and $left_out fill, decap and tap cells left out"
dict for {tag count} $counts {
  puts [format "%-3s %6d %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
set failures 0
if {$unknown ne ""} {
  puts "FAIL [llength $unknown] masters of no known threshold [lrange $unknown 0 4]"
  incr failures
}
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  incr failures
} else {
  puts [format "pass SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
