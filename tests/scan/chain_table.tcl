lassign $argv report output
if {$report eq "" || $output eq ""} {
  puts stderr "usage: chain_table.tcl CHAIN_REPORT OUTPUT"
  exit 1
}
if {[catch {open $report} channel]} {
  puts stderr "cannot read $report"
  exit 1
}

# CHAIN REPORT
set flops [dict create]
set outputs [dict create]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^(\d+) (\d+) (\S+) \S+ \S+ (true|inverted)$} $line -> chain position instance polarity]} {
    if {[dict exists $flops $chain $position]} {
      puts stderr "$report:$number: chain $chain has position $position twice"
      exit 1
    }
    dict set flops $chain $position [list [string map {\\ {}} $instance] $polarity]
  } elseif {[regexp {^(\d+) out (\S+) - - (true|inverted)$} $line -> chain port polarity]} {
    if {$port ne "e_scan_out\[$chain\]"} {
      puts stderr "$report:$number: chain $chain leaves on $port"
      exit 1
    }
    dict set outputs $chain $polarity
  } else {
    puts stderr "$report:$number: cannot parse '$line'"
    exit 1
  }
}
close $channel

set chains [lsort -integer [dict keys $flops]]
if {$chains eq "" || [lsort -integer [dict keys $outputs]] ne $chains} {
  puts stderr "$report: chains and scan outputs do not match"
  exit 1
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[lindex $chains $chain] != $chain} {
    puts stderr "$report: chain $chain is missing"
    exit 1
  }
}

# TABLE
# Lengths and polarities for every chain, and a probe on the inverting output
# of every scan flop, named as in the netlist.
set longest 0
foreach chain $chains {
  set length [dict size [dict get $flops $chain]]
  set longest [expr {max($longest, $length)}]
}

set lines {}
lappend lines "localparam int CHAIN_COUNT = [llength $chains];"
lappend lines "localparam int LONGEST = $longest;"
lappend lines "int chain_length \[CHAIN_COUNT\];"
lappend lines "bit out_inverted \[CHAIN_COUNT\];"
lappend lines "bit position_inverted \[CHAIN_COUNT\]\[LONGEST\];"
lappend lines "wire \[LONGEST-1:0\] flop_qn \[CHAIN_COUNT\];"
lappend lines ""
lappend lines "initial begin"
foreach chain $chains {
  set positions [dict get $flops $chain]
  set length [dict size $positions]
  lappend lines "  chain_length\[$chain\] = $length;"
  lappend lines "  out_inverted\[$chain\] = [expr {[dict get $outputs $chain] eq {inverted}}];"
  for {set position 0} {$position < $length} {incr position} {
    if {![dict exists $positions $position]} {
      puts stderr "$report: chain $chain has no position $position"
      exit 1
    }
    if {[lindex [dict get $positions $position] 1] eq "inverted"} {
      lappend lines "  position_inverted\[$chain\]\[$position\] = 1;"
    }
  }
}
lappend lines "end"
lappend lines ""
foreach chain $chains {
  dict for {position entry} [dict get $flops $chain] {
    lappend lines "assign flop_qn\[$chain\]\[$position\] = dut.\\[lindex $entry 0] .QN;"
  }
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "chain table: [llength $chains] chains, $longest flops in the longest, written to $output"
