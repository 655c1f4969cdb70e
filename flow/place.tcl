source [file dirname [info script]]/stage.tcl

read_db $results/2_floorplan.odb
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
set sram_height [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set fill_band [list 0 0 $die_width [expr {$sram_height + $sram_halo}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment

# GLOBAL PLACEMENT
# The guides hold the columns in a first pass, and the timing-driven pass
# goes on from there without them. Kept as fences to the end, they cost about
# 13 ps of worst slack and five times the negative total in trials, while the
# columns keep about 95% of their registers without them.
global_placement -density $place_density
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
global_placement -incremental -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, after stitching so that the
# scan outputs have theirs too. The clock port is left to the tree builder.
buffer_ports

# CHECKS
check_macros
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_constraints $reports/3_place_setup_check.txt

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
report_fanout $scan_enable_port $reports/3_scan_enable.txt

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout} > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.txt
report_worst_slack -max > $reports/3_place_slack.txt
report_tns >> $reports/3_place_slack.txt
report_wns >> $reports/3_place_slack.txt
report_worst_paths $reports/3_place_paths.txt 40
report_design_area
report_utilization $reports/3_place_area.txt
report_columns $reports/3_columns.txt

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt
report_overflow $reports/3_congestion.rpt $fill_band $reports/3_overflow.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
