source [file dirname [info script]]/stage.tcl

read_db $results/3_place.odb
read_corners $results/lib
read_sdc $::env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so they join the register tree afterwards.
# No path needs them early: at SS the read data reach the addend registers
# with over 500 ps to spare and the address and write data reach the SRAMs
# with over 200 ps, and hold into the SRAMs is repaired below. They are
# therefore hung at the middle of the register arrivals.
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
foreach inst $srams {
  foreach pin $sram_clock_pins { [$inst findITerm $pin] disconnect }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# SRAM CLOCKS ON THE TREE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [register_clock_middle]
set hung [open $reports/4_sram_clocks.txt w]
puts $hung [format "# register clock middle %.1f ps; SRAM, feed net, buffer, arrival in ps" $target]
foreach inst $srams {
  puts $hung [hang_macro_clock $inst $sram_clock_buffers $target]
}
close $hung
global_connect
detailed_placement

# REPAIR
# The constraints are read again so that the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $reports/4_clock_tree_built.txt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
if {$hold_channel_rule} { clear_sram_channels $reports/4_channel_hold.txt 1 }
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_clock_tree $reports/4_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout} > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/4_cts_hold.txt
report_worst_slack -max > $reports/4_cts_slack.txt
report_worst_slack -min >> $reports/4_cts_slack.txt
report_tns >> $reports/4_cts_slack.txt
report_design_area

write_db $results/4_cts.odb
write_def $results/4_cts.def
