# Whether a net reaches a scan input or a scan output through buffers and
# inverters alone, however many hold repair put in a row.
proc scan_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_bus\\\[*" [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [scan_link $out]} { return 1 }
    }
  }
  return 0
}

# Each chain traced from its scan input through buffers and inverters, in
# the format of the stitch stage's report.
proc write_chain_report {file} {
  set block [ord::get_db_block]
  set chain_file [open $file w]
  puts $chain_file "# chain position instance x_um y_um polarity"
  puts $chain_file "# polarity: whether the bit shifted in on the chain's scan input sits inverted in this flop (every SDFH output is inverted)"
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set out_port "$::scan_out_bus\[$chain\]"
    set net [[$block findBTerm "$::scan_in_bus\[$chain\]"] getNet]
    set inverted 0
    set position 0
    while {$out_port ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
      set flops {}
      set links {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::scan_flop_regex $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV)} $master] && [scan_link [[$inst findITerm Y] getNet]]} {
          lappend links $inst
        }
      }
      if {[llength $flops] == 1 && [llength $links] == 0} {
        set flop [lindex $flops 0]
        lassign [$flop getLocation] x y
        puts $chain_file [format "%d %d %s %.3f %.3f %s" $chain $position [$flop getName] [microns $x] [microns $y] \
          [expr {$inverted ? "inverted" : "true"}]]
        incr position
        set inverted [expr {!$inverted}]
        set net [[$flop findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [llength $links] == 1} {
        set link [lindex $links 0]
        if {[string match INV* [[$link getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$link findITerm Y] getNet]
      } else {
        error "chain $chain splits or ends after position $position on [$net getName]"
      }
    }
    puts $chain_file [format "%d out %s - - %s" $chain $out_port [expr {$inverted ? "inverted" : "true"}]]
  }
  close $chain_file
}
