set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/spare/settings.tcl
source $root/scripts/used_spares.tcl
set_thread_count $thread_count

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0

# ROUTED DESIGN AT THE SLOW CORNER
foreach variable {DEF_FILE SPEF_FILE} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL cannot read [expr {[info exists ::env($variable)] ? $::env($variable) : $variable}]"
    exit 1
  }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
read_sdc [file join $root $sdc_file]
set_propagated_clock [all_clocks]

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}] $text"
  if {!$ok} { incr ::failures }
}

# PARASITICS OF THE TREE
# The adders' unused carry and sum outputs drive no wire and stay without
# parasitics in every layout, so only drivers in the clock network count.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  puts "FAIL cannot read the parasitic annotation report"
  exit 1
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin clocks] ne ""} { lappend bare $name }
}
result [expr {$bare eq "" && $partial == 0}] \
  "clock nets annotated: [llength $bare] without parasitics, $partial in part [lrange $bare 0 2]"

# USED SPARES
# A metal-only change names the spares that it connects in its mapping table
# (island,instance,cell,pin,net,was). Rows of island "-" are design cells.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used_spares [read_used_spares $::env(USED_SPARES)]
  foreach instance [dict keys $used_spares] {
    if {[get_cells -quiet $instance] eq ""} {
      puts "FAIL used spare $instance of the mapping is not in the design"
      exit 1
    }
  }
}

# SINKS
# Registers behind clock gates are sinks of their own, and the gates are not.
# Each SRAM counts with both clock pins.
set sinks {}
set spare_tied 0
set spare_faults {}
set used_flops 0
set used_faults {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master || [get_property $cell is_clock_gate]} continue
  # A used spare flop is a register of the design and a sink like any other.
  # Its clock must hang on the tree, not float or stay on a tie net.
  if {[dict exists $used_spares [get_full_name $cell]]} {
    incr used_flops
    lappend sinks $pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      lappend used_faults "[get_full_name $pin] floats"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend used_faults "[get_full_name $pin] is on the tie net [get_full_name $net]"
    }
    continue
  }
  # Spare flops have their clock held low by a tie cell and stay out of the
  # tree, so they are counted apart. A spare that floats or hangs on any
  # other net fails.
  if {[string match "$spare_prefix*" [get_full_name $cell]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      lappend spare_faults "[get_full_name $pin] floats"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend spare_faults "[get_full_name $pin] is on [get_full_name $net], not a tie-low net"
      continue
    }
    incr spare_tied
    continue
  }
  lappend sinks $pin
}
result [expr {$spare_faults eq ""}] \
  "spare flops: $spare_tied clock pins held low by tie cells and left out of the sinks, [llength $spare_faults] others [lrange $spare_faults 0 1]"
if {[dict size $used_spares]} {
  result [expr {$used_faults eq ""}] \
    "used spare flops: $used_flops clock pins counted as sinks, [llength $used_faults] off the tree [lrange $used_faults 0 1]"
}
set register_count [llength $sinks]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
foreach sram $srams {
  foreach name $sram_clock_pins {
    set pin [get_pins -quiet [get_full_name $sram]/$name]
    if {$pin eq ""} {
      puts "FAIL [get_full_name $sram] has no pin $name"
      exit 1
    }
    lappend sinks $pin
  }
}
if {$register_count == 0 || [llength $srams] == 0} {
  puts "FAIL found $register_count registers and [llength $srams] SRAMs"
  exit 1
}

# Whether a clock net hangs below a clock gate, through tree buffers.
set behind_gate [dict create]
proc gated {net} {
  set key [get_full_name $net]
  if {[dict exists $::behind_gate $key]} { return [dict get $::behind_gate $key] }
  set answer 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set answer 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set answer [gated [get_nets -of_objects $input]]
    }
  }
  dict set ::behind_gate $key $answer
  return $answer
}

# ARRIVALS
set arrivals {}
set missing {}
set gated_count 0
set index 0
foreach pin $sinks {
  incr index
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend arrivals [list [get_full_name $pin] $early $late]
  if {$index <= $register_count} { incr gated_count [gated [get_nets -of_objects $pin]] }
}
result [expr {$missing eq ""}] "clock reaches every sink: [llength $missing] without arrival [lrange $missing 0 2]"
if {$arrivals eq ""} {
  puts "FAIL no sink has a clock arrival"
  exit 1
}

# Skew runs from the earliest early to the latest late arrival, as the timer
# reports it, so the 5% derates of the constraints are part of it.
set earliest [lindex [lsort -real -index 1 $arrivals] 0]
set latest [lindex [lsort -real -index 2 $arrivals] end]
set earliest_late [lindex [lsort -real -index 2 $arrivals] 0]
set insertion_min [lindex $earliest 1]
set insertion_max [lindex $latest 2]
set skew [expr {$insertion_max - $insertion_min}]
set late_spread [expr {$insertion_max - [lindex $earliest_late 2]}]

# REPORT
puts [format "sinks %d: %d registers (%d behind clock gates), %d SRAM clock pins" [llength $sinks] \
  $register_count $gated_count [expr {[llength $sinks] - $register_count}]]
puts [format "insertion delay min %.1f ps at %s" $insertion_min [lindex $earliest 0]]
puts [format "insertion delay max %.1f ps at %s" $insertion_max [lindex $latest 0]]
result [expr {$insertion_max <= $insertion_limit}] \
  [format "insertion delay %.1f to %.1f ps, limit %.0f ps" $insertion_min $insertion_max $insertion_limit]
result [expr {$skew <= $skew_limit}] \
  [format "skew %.1f ps, %.1f ps among the late arrivals alone, limit %.0f ps" $skew $late_spread $skew_limit]

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
