source [file dirname [info script]]/stage.tcl

read_routed $results/5_eco.odb

# TIMING ON ROUTED WIRES
read_extracted $results/6_final.spef
report_clock_tree $reports/6_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/6_final_hold.txt
report_worst_slack -max > $reports/6_final_slack.txt
report_worst_slack -min >> $reports/6_final_slack.txt
report_tns >> $reports/6_final_slack.txt
report_design_area
report_utilization $reports/6_final_area.txt
if {$hold_channel_rule} { clear_sram_channels $reports/6_channel_hold.txt 0 }

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v

# GDS INPUTS
set inputs [open $results/6_gds_inputs.txt w]
puts $inputs "layers $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] { puts $inputs "lef $lef" }
foreach gds $gds_files { puts $inputs "gds $gds" }
puts $inputs "empty $gds_allow_empty"
close $inputs
