source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_procs.tcl
set corner $::env(VIEW_CORNER)
set routed $::env(VIEWS_ROUTED)
set_thread_count $thread_count

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every
# model would take the slow corner's clock-to-output.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $routed/6_final.odb
read_spef $routed/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
set model_file $::env(VIEW_FILE)
write_timing_model -library_name ${design}_$corner $model_file

# AREA AND LEAKAGE
# The model states the area of the cells and no leakage. The chip places the
# whole outline, and budgets the leakage of this corner, which does not depend
# on activity.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set_power_activity -input -activity 0
set leakage_watts [lindex [sta::design_power [sta::cmd_corner]] 2]

set channel [open $model_file]
set model [read $channel]
close $channel
if {![regexp {leakage_power_unit : 1(p|n|u|m)W;} $model -> prefix]} {
  error "no leakage unit in $model_file"
}
set leakage [expr {$leakage_watts / [dict get {p 1e-12 n 1e-9 u 1e-6 m 1e-3} $prefix]}]
set cell_area [format "    area : %.3f;\n    cell_leakage_power : %.1f;" $area $leakage]
if {[regsub -all {(?n)^    area : [0-9.]+;$} $model $cell_area model] != 1} {
  error "no cell area in $model_file"
}
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
