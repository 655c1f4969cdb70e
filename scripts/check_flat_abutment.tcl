set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/views_procs.tcl
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set prefix $::env(CHECK_FILE)
set abutment_sdc [file join $root [expr {[info exists ::env(ABUTMENT_SDC)] ? $::env(ABUTMENT_SDC) : "constraints/abutment.sdc"}]]
set_thread_count $thread_count

# PAIR
set wrapper $prefix.v
set links [lindex [write_pair $netlist $wrapper] 1]

# BOUNDARY PARASITICS
# A net that ends at a port of the slice reaches the pair's level, where
# read_spef -path leaves the part in the other slice or outside the pair
# unjoined to the driver. Each such net is written again at the pair's level
# from both slices' SPEF. Abutted pins touch, so both port nodes become one
# node. Coupling capacitance is grounded, as read_spef does by default.
proc port_nets {spef} {
  set names [dict create]
  set nets {}
  set section {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names *$id $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set net [dict create id $id port {} pins {} caps {} resistors {}]
      set section {}
    } elseif {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
    } elseif {$line eq "*END"} {
      if {[dict get $net port] ne ""} { lappend nets $net }
      set section {}
    } elseif {$section eq "CONN" && [regexp {^\*P (\S+) (\w)} $line -> port direction]} {
      dict set net port $port
      dict set net direction $direction
    } elseif {$section eq "CONN" && [regexp {^\*I (\S+):(\S+) (\w)(.*)$} $line -> instance pin direction rest]} {
      dict lappend net pins [list $instance $pin $direction $rest]
    } elseif {$section eq "CAP"} {
      dict lappend net caps [lrange [regexp -all -inline {\S+} $line] 1 end]
    } elseif {$section eq "RES"} {
      dict lappend net resistors [lrange [regexp -all -inline {\S+} $line] 1 end]
    }
  }
  close $channel
  return [list $names $nets]
}

proc write_boundary {spef links file} {
  lassign [port_nets $spef] names nets
  if {[llength $nets] == 0} { error "no nets with ports in $spef" }
  set merged [dict create]
  foreach slice {west east} {
    foreach net $nets {
      set port [dict get $net port]
      set id [dict get $net id]
      regexp {^(\w+)(.*)$} $port -> base bit
      if {$port eq $::clock_port} {
        set top $port
        set top_port $port
      } elseif {$slice eq "west" && [dict exists $links $base]} {
        set top [dict get $links $base]$bit
        set top_port {}
      } elseif {$slice eq "east" && $base in [dict values $links]} {
        set top $port
        set top_port {}
      } else {
        set top ${slice}_$port
        set top_port $top
      }
      if {![dict exists $merged $top]} {
        dict set merged $top [dict create port $top_port direction [dict get $net direction] pins {} caps {} resistors {} nodes {}]
      }
      set entry [dict get $merged $top]
      set nodes [dict get $entry nodes]
      set junction [expr {$top_port ne "" ? $top_port : "$top:0"}]
      set rename [dict create $port $junction]
      foreach pin [dict get $net pins] {
        lassign $pin instance name direction rest
        set full $slice/[dict get $names $instance]:$name
        dict set rename $instance:$name $full
        dict lappend entry pins "*I $full $direction$rest"
      }
      foreach cap [dict get $net caps] {
        set own {}
        foreach node [lrange $cap 0 end-1] {
          if {[dict exists $rename $node]} {
            set own [dict get $rename $node]
          } elseif {[string first $id: $node] == 0} {
            set own $top:[expr {[dict size $nodes] + 1}]
            dict set nodes $own 1
            dict set rename $node $own
          }
          if {$own ne ""} break
        }
        if {$own eq ""} { error "capacitor $cap of $port joins no node of the net" }
        set value [lindex $cap end]
        if {[dict exists $entry caps $own]} { set value [expr {$value + [dict get $entry caps $own]}] }
        dict set entry caps $own $value
      }
      foreach resistor [dict get $net resistors] {
        lassign $resistor from to value
        foreach node [list $from $to] {
          if {![dict exists $rename $node]} { error "resistor $resistor of $port has a node without capacitance" }
        }
        dict lappend entry resistors [list [dict get $rename $from] [dict get $rename $to] $value]
      }
      dict set entry nodes $nodes
      dict set merged $top $entry
    }
  }

  set channel [open $file w]
  puts $channel "*SPEF \"ieee 1481-1999\""
  puts $channel "*DESIGN \"${::design}_pair\""
  foreach line {{*DATE ""} {*VENDOR ""} {*PROGRAM "check_flat_abutment"} {*VERSION ""}
    {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
    {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}} {
    puts $channel $line
  }
  dict for {top entry} $merged {
    set total 0
    dict for {node value} [dict get $entry caps] { set total [expr {$total + $value}] }
    puts $channel "\n*D_NET $top $total\n*CONN"
    if {[dict get $entry port] ne ""} { puts $channel "*P [dict get $entry port] [dict get $entry direction]" }
    foreach pin [dict get $entry pins] { puts $channel $pin }
    puts $channel "*CAP"
    set index 0
    dict for {node value} [dict get $entry caps] { puts $channel "[incr index] $node $value" }
    puts $channel "*RES"
    set index 0
    foreach resistor [dict get $entry resistors] { puts $channel "[incr index] [join $resistor { }]" }
    puts $channel "*END"
  }
  close $channel
  return [dict size $merged]
}

set boundary $prefix.boundary.spef
set boundary_nets [write_boundary $spef $links $boundary]
puts "$boundary_nets nets at the pair's level"

# DESIGN
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $netlist
read_verilog $wrapper
link_design ${design}_pair
read_spef -path west $spef
read_spef -path east $spef
read_spef $boundary
read_sdc $abutment_sdc
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt

# PARASITICS
# Every driver with a load must carry parasitics. A driver that the report
# lists without any load is a spare output of an adder cell.
set failures 0
set channel [open $prefix.annotation.txt]
set kind {}
set counts [dict create unannotated {} partial {}]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set kind unannotated
    dict set counts $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend drivers $kind $pin
  } elseif {[string trim $line] ne ""} {
    puts "FAIL $corner unread line in $prefix.annotation.txt: $line"
    incr failures
  }
}
close $channel
set bare 0
dict for {kind count} $counts {
  if {$count eq ""} {
    puts "FAIL $corner the annotation report has no count of $kind drivers"
    incr failures
    continue
  }
  set pins [expr {[info exists drivers] && [dict exists $drivers $kind] ? [dict get $drivers $kind] : {}}]
  if {[llength $pins] != $count} {
    puts "FAIL $corner the annotation report lists [llength $pins] $kind drivers of $count"
    incr failures
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$kind eq "partial" || [llength $loads]} {
      if {$bare < 5} { puts "FAIL $corner $pin drives a net without parasitics" }
      incr bare
    }
  }
}
if {$bare} {
  puts "FAIL $corner $bare loaded nets without parasitics"
  incr failures
} else {
  puts [format "%-6s parasitics on every loaded net, %d nets joined at the pair's level" $corner $boundary_nets]
}

# SLACKS
# Setup at SS, hold at FF, and both at TT. A path of the pair starts and ends
# in the west slice, in the east slice, or crosses from west to east, so the
# worst of the three groups must be the worst of the pair.
set checks [dict get {ss {setup} tt {setup hold} ff {hold}} $corner]
set slices [dict create west [get_cells west/*] east [get_cells east/*]]

proc worst_path {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { return {} }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} { return {} }
  return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc show {corner check group entry} {
  if {$entry eq ""} {
    puts "FAIL $corner $check no timed path in the $group group"
    return 1
  }
  lassign $entry slack start end
  puts [format "%-6s %-6s %-9s %7.1f ps  %s to %s" $corner $check $group $slack $start $end]
  if {$slack < 0} {
    puts [format "FAIL %s %s %s slack %.1f ps" $corner $check $group $slack]
    return 1
  }
  return 0
}

set figures [dict create]
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set all [worst_path $delay]
  set crossing [worst_path $delay -from [dict get $slices west] -to [dict get $slices east]]
  set inside {}
  foreach slice {west east} {
    set cells [dict get $slices $slice]
    set entry [worst_path $delay -from $cells -to $cells]
    if {$entry ne "" && ($inside eq "" || [lindex $entry 0] < [lindex $inside 0])} { set inside $entry }
  }
  incr failures [show $corner $check all $all]
  incr failures [show $corner $check crossing $crossing]
  incr failures [show $corner $check inside $inside]
  if {$all ne "" && $crossing ne "" && $inside ne ""} {
    set groups [expr {min([lindex $crossing 0], [lindex $inside 0])}]
    if {abs($groups - [lindex $all 0]) > 0.05} {
      puts [format "FAIL %s %s the worst path of the pair (%.1f ps) is in none of the groups (%.1f ps)" \
        $corner $check [lindex $all 0] $groups]
      incr failures
    }
  }
  dict set figures $check $inside
}

# ONE SLICE ALONE
# The same timer on one slice with its own SPEF and the same constraints
# gives the figure that the inside group is compared with.
link_design $design
read_spef $spef
read_sdc $abutment_sdc
foreach check $checks {
  set block [worst_path [expr {$check eq "setup" ? "max" : "min"}]]
  incr failures [show $corner $check block $block]
  set inside [dict get $figures $check]
  if {$block ne "" && $inside ne ""} {
    puts [format "%-6s %-6s inside the pair %+.1f ps against the slice alone" $corner $check \
      [expr {[lindex $inside 0] - [lindex $block 0]}]]
  }
}

puts [expr {$failures ? "FAIL: $corner flat abutment" : "PASS: $corner flat abutment"}]
exit [expr {$failures ? 1 : 0}]
