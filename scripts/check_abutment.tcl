set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/views_procs.tcl
set corner $::env(CHECK_CORNER)
set_thread_count $thread_count

# PAIR
# Two instances of the corner's model, west and east.
set wrapper $::env(CHECK_FILE).v
lassign [write_pair $::env(VIEWS_ROUTED)/6_final.v $wrapper] ranges links

# MODELS ONLY
# The kit's libraries give the clock driver and the SRAM that the derates name.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $::env(CHECK_LIB)
read_verilog $wrapper
link_design ${design}_pair
set abutment_sdc [expr {[info exists ::env(ABUTMENT_SDC)] ? $::env(ABUTMENT_SDC) : "constraints/abutment.sdc"}]
read_sdc [file join $root $abutment_sdc]

# WEST TO EAST
# Each bit of the interface must be timed from the west slice into the east
# slice for setup and hold.
set failures 0
set worst [dict create setup {} hold {}]
set count 0
set expected 0
dict for {output input} $links {
  set range [lindex [dict get $ranges $input] 1]
  incr expected [expr {[regexp {\[(\d+):(\d+)\]} $range -> high low] ? abs($high - $low) + 1 : 1}]
  foreach pin [get_pins east/$input*] {
    incr count
    set name [get_full_name $pin]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) >= 1e6} {
        puts "FAIL $corner $check $name is not timed"
        incr failures
        continue
      }
      if {$slack < 0} {
        puts [format "FAIL %s %s %s slack %.1f ps" $corner $check $name $slack]
        incr failures
      }
      if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $name]
      }
    }
  }
}
if {$count != $expected} {
  puts "FAIL $corner found $count interface bits of $expected"
  incr failures
}
foreach {check entry} $worst {
  if {$entry eq ""} {
    puts "FAIL $corner no $check check across the interface"
    incr failures
    continue
  }
  lassign $entry slack name
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay [expr {$check eq "setup" ? "max" : "min"}]] 0]
  set start [get_full_name [get_property $path startpoint]]
  if {![string match west/* $start]} {
    puts "FAIL $corner worst $check path into $name starts at $start"
    incr failures
  }
  puts [format "%-6s %-6s %5d bits  worst %7.1f ps  %s from %s" $corner $check $count $slack $name $start]
}

# LIMITS
# The arcs come from tables that end at the pins' limits, so a slew or a load
# past a limit leaves the slacks above unfounded. The report without
# -violators always names the worst pin, which shows that it was read.
set interface {}
dict for {output input} $links {
  foreach pin [concat [get_pins west/$output*] [get_pins east/$input*]] { lappend interface [get_full_name $pin] }
}
set line_pattern {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((VIOLATED|MET)\)}
foreach {limit unit} {max_slew slew max_capacitance load} {
  set report $::env(CHECK_FILE)_$limit.txt
  report_check_types -$limit -format end > $report
  report_check_types -$limit -violators -format end >> $report
  set channel [open $report]
  set lines [regexp -all -inline -line $line_pattern [read $channel]]
  close $channel
  if {$lines eq ""} {
    puts "FAIL $corner no $unit limits in $report"
    incr failures
    continue
  }
  set count 0
  set worst {}
  foreach {- pin bound value slack state} [lrange $lines 6 end] {
    if {$pin ni $interface} continue
    incr count
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin $value $bound] }
  }
  if {$count} {
    lassign $worst slack pin value bound
    puts [format "FAIL %s %d interface pins over their %s limit, worst %s %.1f against %.1f" $corner $count $unit $pin $value $bound]
    incr failures
  } else {
    puts [format "%-6s %-6s within the limits of every interface pin" $corner $unit]
  }
}

puts [expr {$failures ? "FAIL: $corner abutment" : "PASS: $corner abutment"}]
exit [expr {$failures ? 1 : 0}]
