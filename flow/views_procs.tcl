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
