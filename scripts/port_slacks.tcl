set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/views_procs.tcl
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set routed $::env(VIEWS_ROUTED)
set_thread_count $thread_count

# DESIGN
# The flat side is the routed macro with its extracted parasitics. The model
# side is one instance of the corner's Liberty model, with ideal wires to the
# ports of a wrapper that has the same port names.
foreach lib [corner_libs $corner] { read_liberty $lib }
if {$side eq "flat"} {
  read_db $routed/6_final.odb
  read_spef $routed/6_final.spef
} elseif {$side eq "model"} {
  read_liberty $::env(CHECK_LIB)
  set ports [netlist_ports $routed/6_final.v]
  set wrapper [file rootname $::env(CHECK_FILE)].v
  set channel [open $wrapper w]
  puts $channel "module ${design}_view ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports { puts $channel "  [join $port { }];" }
  puts $channel "  $design view ([join [lmap port $ports { string cat . [lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_view
} else {
  error "unknown side $side"
}

# CONSTRAINTS
# The clock and derates of the views, with the sign-off clock driver. Every
# port is timed from the edge at the clock port, so that each slack holds the
# whole arc, the clock tree inside the macro included.
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/views.sdc"}]
read_sdc [file join $root $views_sdc]
source $root/constraints/clocks.sdc
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# SLACKS
# Both sides see the same edge at each input pin and the same load on each
# output pin: a fast edge with the sign-off loads, then a slow edge with 24 fF
# on every output, the load of an abutted neighbour's fill input.
set conditions {
  fast {20 {}}
  slow {80 24}
}
set channel [open $::env(CHECK_FILE) w]
foreach {condition values} $conditions {
  lassign $values transition load
  set_input_transition $transition [all_inputs -no_clocks]
  if {$load ne ""} { set_load $load [all_outputs] }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [list $condition [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}]
    }
    puts $channel [join $row \t]
  }
}
close $channel
