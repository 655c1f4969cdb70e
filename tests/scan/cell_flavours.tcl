lassign $argv output
set model_files [lrange $argv 1 end]
if {$output eq "" || $model_files eq ""} {
  puts stderr "usage: cell_flavours.tcl OUTPUT MODEL_FILE..."
  exit 1
}

# WRAPPERS
# The kit has behavioural models of its regular threshold cells only, so each
# low and super-low threshold cell wraps its regular twin, which has the same
# function and pins.
set wrappers {}
set count 0
foreach file $model_files {
  set channel [open $file]
  set text [read $channel]
  close $channel

  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*([(][^)]*[)])?\s*;(.*)$} $chunk -> name ports body]} continue
    set ports [string trim $ports ()]
    set ports [lmap port [split $ports ,] { string trim $port }]
    set ports [lsearch -all -inline -not $ports {}]
    set declarations [regexp -all -inline -line {^[ \t]*(?:input|output|inout)[ \t][^;\n]*;} $body]
    set declared {}
    foreach declaration $declarations {
      regexp {^\s*\w+\s+(.*);} $declaration -> names
      foreach port [split $names ,] { lappend declared [string trim $port] }
    }
    if {[lsort $declared] ne [lsort $ports]} {
      puts stderr "cannot read the ports of $name in $file"
      exit 1
    }
    foreach flavour {L SL} {
      lappend wrappers "module ${name}_ASAP7_75t_$flavour[expr {$ports eq {} ? {} : " ([join $ports {, }])"}];"
      foreach declaration $declarations { lappend wrappers "  [string trim $declaration]" }
      if {$ports ne ""} {
        set connections [lmap port $ports { string cat ".$port" "($port)" }]
        lappend wrappers "  ${name}_ASAP7_75t_R regular ([join $connections {, }]);"
      }
      lappend wrappers endmodule {}
      incr count
    }
  }
}

# OUTPUT
if {$count == 0} {
  puts stderr "no cell models found in $model_files"
  exit 1
}

set channel [open $output w]
puts $channel "`timescale 1ns / 1ps"
puts $channel ""
puts -nonewline $channel [join $wrappers \n]
close $channel
puts "cell flavours: $count wrappers in $output"
