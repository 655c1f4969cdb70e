set_thread_count 4

# LIBRARIES
# The release 1.1 copy of the RTL is synthesized into a folder of its own.
set rtl_dir [expr {[info exists env(SYNTH_RTL_DIR)] ? $env(SYNTH_RTL_DIR) : "rtl"}]
set build_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/syn"}]
set netlist [expr {[info exists env(SYNTH_NETLIST)] ? $env(SYNTH_NETLIST) : "build/mdp_slice/1_synth.v"}]
set library_dir $build_dir/lib
foreach vt {RVT LVT SLVT} {
    read_liberty {*}[lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Scan flops come in after the floorplan, swapped from DFFHQN, so neither scan
# flops nor DFFHQx4 (which has no scan twin) may be used here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}

# WIRES
set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
flow_source $platform_dir/setRC.tcl

# DESIGN
read_rtl -top mdp_slice [lsort [glob $rtl_dir/*.v]]

# REGISTERS
# Every register keeps its name and stores the value that the RTL names, also
# where it is constant or equal to another, because the sign-off comparison
# with the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# TIE CELLS
# One tie cell for each constant output, so that scan stitching can free each
# bit of e_scan_out alone.
set_tie_cells -per_port

# CONSTRAINTS
# A speed grade names its own flow constraints, which read the shared ones, so
# constraint files may read anywhere below the project's folder.
set env(DESIGN_DIR) [pwd]
set sdc_file [expr {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne "" ? $env(SYNTH_SDC) : "constraints/flow.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
set_dont_touch [get_cells -hierarchical *.u_icg]

# MARGIN
# Synthesis builds against a late derate 5% above the layout's, to leave room
# for what placement loses. The reports below are timed at the layout's again.
set_timing_derate -late -cell_delay 1.10

# GRADE SETTINGS
# A speed grade may add settings of its own and change the options of the
# synthesis run below.
set synthesize_options {-effort high}
if {[info exists env(SYNTH_GRADE_SCRIPT)] && $env(SYNTH_GRADE_SCRIPT) ne ""} { source $env(SYNTH_GRADE_SCRIPT) }

# SYNTHESIS
file delete -force $build_dir/stages
synthesize {*}$synthesize_options -stages $build_dir/stages
set_timing_derate -late -cell_delay 1.05

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/setup.txt
report_check_types > $report_dir/limits.txt
write_register_record $report_dir/registers.tsv

# SUMMARY
set cells 0
set logic_cells 0
set flops 0
set slvt_cells 0
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} { incr logic_cells }
    if {[string match DFF* $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt_cells }
}
set slvt_share [expr {double($slvt_cells) / $cells}]
set summary [open $report_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells $logic_cells"
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt_cells"
puts $summary [format "slvt_share %.3f" $slvt_share]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
close $summary

# THRESHOLD SHARE
if {$slvt_share > 0.32} {
    puts stderr [format "SLVT cells are %.1f%% of all cells, over the limit of 32%%" [expr {100 * $slvt_share}]]
    exit 1
}

# NETLIST
file mkdir [file dirname $netlist]
write_netlist $netlist
