if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tools/equiv/equiv.tcl NETLIST"
    exit 2
}
set netlist [lindex $argv 0]

# WORK FOLDER
# The checker refuses paths through a symbolic link, and build is one, so every
# path it sees is resolved first. Its inputs lie one folder below its own.
set rtl_dir [expr {[info exists env(SYNTH_RTL_DIR)] ? $env(SYNTH_RTL_DIR) : "rtl"}]
set synth_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/syn"}]
set work [file normalize $synth_dir/equiv]
file delete -force $work
file mkdir $work/in
set libraries [lsort [glob [file normalize $synth_dir/lib]/*.lib]]
lappend libraries $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# SCAN
set handle [open $netlist]
set text [read $handle]
close $handle
set scanned [regexp {\mSDF[HL]x\d} $text]

# REFERENCE
set command [list gatesyn ref --top mdp_slice --threads 4 -o $work/in/reference.v --findings $work/in/reference.findings]
foreach library $libraries {
    lappend command --lib $library
}
if {$scanned} {
    lappend command --remove-port e_scan_out
}
exec {*}$command {*}[lsort [glob $rtl_dir/*.v]] >@stdout 2>@stderr

# NETLIST COPY
# With scan stitched, e_scan_out is driven by the chains, which the reference
# lacks. The copy keeps those nets as plain wires.
if {$scanned} {
    if {![regsub {(\mmodule\s+mdp_slice\s*\([^;]*?),\s*e_scan_out\M} $text {\1} text]
        && ![regsub {(\mmodule\s+mdp_slice\s*\(\s*)e_scan_out\s*,\s*} $text {\1} text]} {
        puts stderr "e_scan_out is not in the port list of $netlist"
        exit 2
    }
    if {![regsub {\moutput\s+(\[15:0\]\s*)e_scan_out\s*;} $text {wire \1e_scan_out;} text]} {
        puts stderr "e_scan_out has no output declaration in $netlist"
        exit 2
    }
}
set handle [open $work/in/netlist.v w]
puts -nonewline $handle $text
close $handle

# HINTS
# The stages of synthesis only guide the search, so a check without them is
# slower but no weaker.
set hints [file isdirectory $synth_dir/stages]
if {$hints && [info exists env(EQUIV_NO_HINTS)] && $env(EQUIV_NO_HINTS) ne ""} {
    set hints 0
    puts "EQUIV_NO_HINTS is set, so the check runs without the stages of synthesis"
} elseif {$hints} {
    file copy $synth_dir/stages $work/in/stages
} else {
    puts "no stages of synthesis in $synth_dir/stages, so the check runs without hints"
}

# JOB
set handle [open tools/equiv/job.yaml]
set job [read $handle]
close $handle
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [string map [list @LIBRARIES@ "\[[join $quoted {, }]\]"] $job]
if {$scanned} {
    set job [string map [list @CONSTANTS@ "constants: {n_scan_en: 0}"] $job]
} else {
    set job [string map [list "@CONSTANTS@\n" ""] $job]
}
if {!$hints} {
    set job [string map [list "hints: \['in/stages'\]\n" ""] $job]
}
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

# CHECK
cd $work
set start [clock seconds]
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set seconds [expr {[clock seconds] - $start}]
if {$status == 0} {
    puts "EQUIVALENT: $netlist against $rtl_dir/ in $seconds s"
} else {
    puts "NOT PROVEN (exit $status): $netlist against $rtl_dir/ in $seconds s, see $work/eqcheck.log"
}
exit $status
