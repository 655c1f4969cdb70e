set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# LIMITS
set buffer_depth 8                            ;# port buffers in a row
set tree_depth 32                             ;# clock tree levels

# FINAL NETLIST AND CHAIN REPORT
foreach variable {NETLIST CHAIN_REPORT} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL cannot read [expr {[info exists ::env($variable)] ? $::env($variable) : $variable}]"
    exit 1
  }
}
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design $design

# CHAIN ENDS
set positions [dict create]
set channel [open $::env(CHAIN_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^\d+ out } $line]} continue
  if {![regexp {^(\d+) (\d+) (\S+) } $line -> chain position instance]} {
    puts "FAIL cannot parse '$line' in $::env(CHAIN_REPORT)"
    exit 1
  }
  dict set positions $chain $position [string map {\\ {}} $instance]
}
close $channel
if {[dict size $positions] != $scan_chain_count} {
  puts "FAIL $::env(CHAIN_REPORT) has [dict size $positions] chains, not $scan_chain_count"
  exit 1
}
set chain_ends [dict create]
dict for {chain flops} $positions {
  set order [lsort -integer [dict keys $flops]]
  if {[lindex $order 0] != 0} {
    puts "FAIL chain $chain has no position 0 in $::env(CHAIN_REPORT)"
    exit 1
  }
  dict set chain_ends $chain first [dict get $flops 0]
  dict set chain_ends $chain last [dict get $flops [lindex $order end]]
}

# NETLIST WALKS
proc is_flop {cell} {
  set master [get_property $cell ref_name]
  return [expr {[regexp $::scan_flop_regex $master] || [regexp $::plain_flop_regex $master]}]
}

proc is_port_buffer {cell} {
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc pin_text {pin} {
  return "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
}

# The router's timer finds a port's net from the port, and names an assigned
# port's net after its driver. OpenSTA only finds it by the port's name.
proc port_net {port} {
  if {[catch {get_nets -of_objects $port} net] || [llength $net] != 1} {
    set net [get_nets -quiet [get_full_name $port]]
  }
  if {[llength $net] != 1} { error "no net for port [get_full_name $port]" }
  return $net
}

proc single_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} { error "[get_full_name $cell] has [llength $pins] ${direction}s" }
  return [lindex $pins 0]
}

# The pins that a net reaches through port buffers, as {pin PIN DEPTH}, and
# any output port on the way, as {port PORT DEPTH}.
proc loads {net depth} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend found [list port $port $depth] }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[is_port_buffer $cell] && $depth < $::buffer_depth} {
      set found [concat $found [loads [get_nets -of_objects [single_pin $cell output]] [expr {$depth + 1}]]]
    } else {
      lappend found [list pin $pin $depth]
    }
  }
  return $found
}

# The pin or port that drives a net, back through buffers, as {KIND OBJECT DEPTH}.
proc origin {net depth limit} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { return [list port $port $depth] }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return [list none "" $depth] }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {[is_port_buffer $cell] && $depth < $limit} {
    return [origin [get_nets -of_objects [single_pin $cell input]] [expr {$depth + 1}] $limit]
  }
  return [list pin [lindex $drivers 0] $depth]
}

# Whether a flop's clock comes from the clock port through tree buffers only.
set free_clock_nets [dict create]
proc clock_free {flop} {
  set net [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]]
  set key [get_full_name $net]
  if {![dict exists $::free_clock_nets $key]} {
    lassign [origin $net 0 $::tree_depth] kind object
    dict set ::free_clock_nets $key [expr {$kind eq "port" && [get_full_name $object] eq $::clock_port}]
  }
  return [dict get $::free_clock_nets $key]
}

# WEST INPUTS
set faults {}
set west_count 0
set deepest 0
set west_flops 0
foreach port [get_ports -filter "direction == input" w_*] {
  incr west_count
  set name [get_full_name $port]
  set scan_chain [expr {[regexp "^$scan_in_bus\\\[(\\d+)\\\]$" $name -> chain] ? $chain : ""}]
  set wanted [expr {$scan_chain eq "" ? "D" : "SI"}]
  set flops 0
  foreach load [loads [port_net $port] 0] {
    lassign $load kind object depth
    set deepest [expr {max($deepest, $depth)}]
    if {$kind eq "port"} {
      lappend faults "$name runs straight to [get_full_name $object]"
      continue
    }
    set cell [get_cells -of_objects $object]
    if {![is_flop $cell] || [get_property $object lib_pin_name] ne $wanted} {
      lappend faults "$name reaches [pin_text $object]"
      continue
    }
    if {$scan_chain ne "" && [get_full_name $cell] ne [dict get $chain_ends $scan_chain first]} {
      lappend faults "$name reaches [get_full_name $cell], not the first flop of chain $scan_chain"
    }
    if {![clock_free $cell]} { lappend faults "$name reaches [get_full_name $cell], whose clock is gated" }
    incr flops
  }
  if {$flops == 0} { lappend faults "$name reaches no flop" }
  if {$scan_chain ne "" && $flops != 1} { lappend faults "$name reaches $flops flops" }
  incr west_flops $flops
}

# EAST OUTPUTS
set east_count 0
foreach port [get_ports -filter "direction == output" e_*] {
  incr east_count
  set name [get_full_name $port]
  set scan_chain [expr {[regexp "^$scan_out_bus\\\[(\\d+)\\\]$" $name -> chain] ? $chain : ""}]
  lassign [origin [port_net $port] 0 $buffer_depth] kind object depth
  set deepest [expr {max($deepest, $depth)}]
  if {$kind eq "none"} {
    lappend faults "$name has no single driver"
    continue
  }
  if {$kind eq "port"} {
    lappend faults "$name comes straight from [get_full_name $object]"
    continue
  }
  set cell [get_cells -of_objects $object]
  if {![is_flop $cell]} {
    lappend faults "$name comes from [pin_text $object]"
    continue
  }
  if {$scan_chain ne "" && [get_full_name $cell] ne [dict get $chain_ends $scan_chain last]} {
    lappend faults "$name comes from [get_full_name $cell], not the last flop of chain $scan_chain"
  }
  if {![clock_free $cell]} { lappend faults "$name comes from [get_full_name $cell], whose clock is gated" }
}

# REPORT
if {$west_count == 0 || $east_count == 0} {
  puts "FAIL found $west_count west and $east_count east ports"
  exit 1
}
puts "west inputs $west_count, reaching $west_flops flop inputs"
puts "east outputs $east_count"
puts "port buffers in a row at most $deepest"
foreach fault [lrange $faults 0 39] { puts "  $fault" }
if {$faults ne ""} {
  puts "FAIL [llength $faults] faults at the west and east ports"
  exit 1
}
puts "PASS"
