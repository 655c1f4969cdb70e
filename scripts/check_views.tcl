lassign $argv folder
set corners [lrange $argv 1 end]
if {$corners eq ""} {
  puts "FAIL: no corners to compare"
  exit 1
}
set tolerance 10.0
set kinds {
  input,max  "input setup"
  input,min  "input hold"
  output,max "clock to output, max"
  output,min "clock to output, min"
}

# Slacks by port and condition: {direction {max rise, fall} {min rise, fall}}.
proc read_slacks {file} {
  if {![file exists $file]} { error "no slacks in $file" }
  set channel [open $file]
  set slacks [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] condition port direction max_rise max_fall min_rise min_fall
    dict set slacks "$port $condition" [list $direction [list $max_rise $max_fall] [list $min_rise $min_fall]]
  }
  close $channel
  if {![dict size $slacks]} { error "no slacks in $file" }
  return $slacks
}

# COMPARISON
# A difference is the model's slack less the flat slack under the same
# constraints, so it is the error of the arc. A port counts once a kind and
# condition, with its worse edge.
set failures 0
set table {}
foreach corner $corners {
  set flat [read_slacks $folder/flat_$corner.tsv]
  set model [read_slacks $folder/model_$corner.tsv]
  set worst [dict create]
  set counts [dict create]
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    if {![dict exists $flat $key] || ![dict exists $model $key]} {
      puts "FAIL $corner $key is missing on one side"
      incr failures
      continue
    }
    lassign [dict get $flat $key] direction flat_max flat_min
    lassign [dict get $model $key] - model_max model_min
    foreach side {max min} flat_edges [list $flat_max $flat_min] model_edges [list $model_max $model_min] {
      set kind $direction,$side
      set difference {}
      set one_sided 0
      foreach flat_slack $flat_edges model_slack $model_edges edge {rise fall} {
        if {$flat_slack eq "none" && $model_slack eq "none"} continue
        if {$flat_slack eq "none" || $model_slack eq "none"} {
          puts "FAIL $corner [dict get $kinds $kind] $key $edge: flat $flat_slack, model $model_slack"
          incr failures
          incr one_sided
          continue
        }
        set delta [expr {$model_slack - $flat_slack}]
        if {$difference eq "" || abs($delta) > abs($difference)} { set difference $delta }
      }
      if {$difference eq ""} {
        if {!$one_sided} {
          puts "FAIL $corner [dict get $kinds $kind] $key has no arc on either side"
          incr failures
        }
        continue
      }
      dict incr counts $kind
      if {abs($difference) > $tolerance} {
        puts [format "FAIL %s %s %s differs by %+.1f ps" $corner [dict get $kinds $kind] $key $difference]
        incr failures
      }
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $key]
      }
    }
  }
  foreach kind [dict keys $kinds] {
    if {![dict exists $worst $kind]} {
      puts "FAIL $corner has no [dict get $kinds $kind] arc"
      incr failures
      continue
    }
    lassign [dict get $worst $kind] difference key
    lappend table [list $corner [dict get $kinds $kind] [dict get $counts $kind] [format %+.1f $difference] $key]
  }
}

# TABLE
puts [format "%-6s %-22s %5s %9s  %s" corner arc count "worst ps" "port and condition"]
foreach row $table { puts [format "%-6s %-22s %5s %9s  %s" {*}$row] }
puts [expr {$failures ? "FAIL: $failures arcs differ by more than $tolerance ps or cannot be compared" : "PASS: every port arc within $tolerance ps"}]
exit [expr {$failures ? 1 : 0}]
