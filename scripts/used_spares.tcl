# The spares that a metal-only change uses, read from its mapping table
# (island,instance,cell,pin,net,was) as a dict of instance to island. Rows of
# island "-" are design cells. A table that cannot be read, or that names no
# spare, stops the check.
proc read_used_spares {mapping} {
  if {[catch {open $mapping} handle]} {
    puts "FAIL cannot read $mapping"
    exit 1
  }
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne "island,instance,cell,pin,net,was"} {
    puts "FAIL $mapping does not start with the mapping header"
    exit 1
  }
  set used [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      puts "FAIL cannot read the mapping line: $line"
      exit 1
    }
    lassign $fields island instance
    if {$island eq "-"} continue
    dict set used $instance $island
  }
  if {[dict size $used] == 0} {
    puts "FAIL $mapping names no spare"
    exit 1
  }
  return $used
}
