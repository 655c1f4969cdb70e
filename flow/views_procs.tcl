# The kit's libraries of one corner (ss, tt or ff) for every Vt in use, and
# the SRAM, whose typical view serves every corner.
proc corner_libs {corner} {
  set tag [string toupper $corner]
  set libs [lmap lib $::slow_libs { string map [list _SS_ _${tag}_] $lib }]
  foreach lib $libs {
    if {![file exists $lib]} { error "no library $lib" }
  }
  lappend libs $::sram_lib
  return $libs
}

# Ports of a netlist's top module, each as {direction range name}.
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {$ports eq ""} { error "no ports in $netlist" }
  return $ports
}

# Writes a wrapper of two slices abutted west to east, with the west slice's
# east outputs on nets named after the east slice's west inputs and every
# other port of either slice a port of the pair. Returns the slice's ports as
# name {direction range}, and the links as output input.
proc write_pair {netlist wrapper} {
  set ranges [dict create]
  foreach port [netlist_ports $netlist] {
    lassign $port direction range name
    dict set ranges $name [list $direction $range]
  }
  set links [dict create]
  dict for {name entry} $ranges {
    if {[lindex $entry 0] ne "input" || ![string match w_* $name]} continue
    set partner [expr {$name eq "w_scan_in" ? "e_scan_out" : "e[string range $name 1 end]"}]
    if {![dict exists $ranges $partner] || [lindex [dict get $ranges $partner] 1] ne [lindex $entry 1]} {
      error "$name has no east output of the same width"
    }
    dict set links $partner $name
  }

  set top_ports [list $::clock_port]
  set declarations [list "  input $::clock_port;"]
  foreach slice {west east} {
    set connections [list ".$::clock_port\($::clock_port\)"]
    dict for {name entry} $ranges {
      lassign $entry direction range
      if {$name eq $::clock_port} continue
      if {$slice eq "west" && [dict exists $links $name]} {
        set net [dict get $links $name]
        lappend declarations "  wire $range $net;"
      } elseif {$slice eq "east" && $name in [dict values $links]} {
        set net $name
      } else {
        set net ${slice}_$name
        lappend top_ports $net
        lappend declarations "  $direction $range $net;"
      }
      lappend connections ".$name\($net\)"
    }
    lappend declarations "  $::design $slice ([join $connections {, }]);"
  }
  set channel [open $wrapper w]
  puts $channel "module ${::design}_pair ([join $top_ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "endmodule"
  close $channel
  return [list $ranges $links]
}
