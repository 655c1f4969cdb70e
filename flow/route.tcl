source [file dirname [info script]]/stage.tcl

read_routed $results/4_cts.odb
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
if {$hold_channel_rule} { clear_sram_channels $reports/5_channel_hold.txt 1 }
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
set die_width [microns [[[ord::get_db_block] getDieArea] dx]]
set sram_height [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
report_overflow $reports/5_congestion.rpt [list 0 0 $die_width [expr {$sram_height + $sram_halo}]] $reports/5_overflow.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $results/5_route.odb
write_def $results/5_route.def
