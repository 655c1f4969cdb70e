# Release 1.1: the pairing-disable ECO on the 1.0 layout. The locked limits
# are the same as 1.0's; the design is the patched copy in build/eco/src, and
# every built file is the ECO's own.
include = "signoff/mdp_slice.limits.toml"
name = "mdp_slice-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/syn/1_synth.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# The start is the 1.0 routed layout as make gds rebuilds it from the 1.0
# sources in this repository. Fill and decap are taken out around the change
# and placed again after routing; the check leaves fill and decap out of
# every item, and fails an except entry that matches no change, so no fill
# name is listed.
[frozen]
start = "build/mdp_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.pair_disable$_DFFE_PP_"]
reason = "u_config.pair_disable$_DFFE_PP_ is the issue-control flop of release 1.1, a new sink on the ungated clock tree, clocked from the nearest leaf buffer."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { n_scan_en = 0 }
ports = ["e_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's flop joins a chain in the ECO stage"

[power]
workload = "test=workload"

# ECO TARGETS
# Set from the size of the change before the ECO stage ran (derivation in
# the release 1.1 run record): one flop and six gates, 18 nets whose pins
# change, and up to four repair buffers with two nets each, should a repair
# round open on the new paths. The frozen check records cells_resized among
# its figures, with no bound.
[[goal]]
figure = "cells_added"
min = 7
max = 11

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 18
max = 26

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/views/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "eco/views/*.csv"
built = "build/eco/views/*.csv"

# FAULTS
# The patched copy in the build folder with the pairing-disable bit ignored,
# so that pairs still form with the bit at 1.
[[fault]]
patch = "tests/faults/eco_pairing_ignored.patch"
fails = "bench"

# Damaged ECO layout results and views for the project's own checks. The
# eco- targets hold the ECO layout themselves. A damaged view, and the views
# and routed copy that make could remake over it, are held with ECO_HOLD,
# because make passes no -o on to the recursive call behind each eco- target.
[[fault]]
name = "eco_slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/eco/layout/6_final.v"
command = "make eco-check-vt"
says = "FAIL SLVT"
needs = ["build/eco/layout/6_final.v"]

[[fault]]
name = "eco_slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/eco/layout/6_final.spef"
command = "make eco-check-clock"
says = "FAIL skew"
needs = ["build/eco/layout/6_final.def", "build/eco/layout/6_final.spef"]

[[fault]]
name = "eco_swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/eco/layout/reports/3_scan_chains.txt"
command = "make eco-check-scan"
says = "SCAN FAIL"
needs = ["build/eco/layout/6_final.v", "build/eco/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "eco_port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/eco/layout/6_final.v"
command = "make eco-check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/eco/layout/6_final.v", "build/eco/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "eco_late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/eco/views/mdp_slice_ss.lib"
command = "make eco-check-views ECO_HOLD='build/eco/views/mdp_slice_ss.lib build/eco/views/mdp_slice_tt.lib build/eco/views/mdp_slice_ff.lib build/eco/views/routed/6_final.odb'"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/eco/views/mdp_slice_ss.lib", "build/eco/views/mdp_slice_tt.lib", "build/eco/views/mdp_slice_ff.lib",
         "build/eco/views/routed/6_final.odb", "build/eco/views/routed/6_final.spef", "build/eco/views/routed/6_final.v"]

[[fault]]
name = "eco_long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/eco/views/mdp_slice_ff.lib"
command = "make eco-check-abutment ECO_HOLD='build/eco/views/mdp_slice_ss.lib build/eco/views/mdp_slice_tt.lib build/eco/views/mdp_slice_ff.lib build/eco/views/routed/6_final.odb'"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/eco/views/mdp_slice_ss.lib", "build/eco/views/mdp_slice_tt.lib", "build/eco/views/mdp_slice_ff.lib",
         "build/eco/views/routed/6_final.odb", "build/eco/views/routed/6_final.spef", "build/eco/views/routed/6_final.v"]

[[fault]]
name = "eco_moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/eco/views/mdp_slice.lef"
command = "make eco-check-handoff ECO_HOLD='build/eco/views/mdp_slice.lef build/eco/views/mdp_slice_ss.lib build/eco/views/mdp_slice_tt.lib build/eco/views/mdp_slice_ff.lib build/eco/views/mdp_slice_func.sdc build/eco/views/mdp_slice_shift.sdc build/eco/views/mdp_slice_pins.csv build/eco/views/routed/6_final.v'"
says = "1 differ in offset or layer"
needs = ["build/eco/views/mdp_slice.lef", "build/eco/views/mdp_slice_ss.lib", "build/eco/views/mdp_slice_tt.lib", "build/eco/views/mdp_slice_ff.lib",
         "build/eco/views/routed/6_final.v", "build/eco/layout/6_final.def"]

[[fault]]
name = "eco_abstract_off_release_1_0"
build = "python3 tests/faults/damage.py move_lef_pin build/eco/views/mdp_slice.lef"
command = "make check-eco-views ECO_HOLD='build/eco/views/mdp_slice.lef build/eco/views/mdp_slice_pins.csv'"
says = "FAIL mdp_slice.lef differs from the committed view"
needs = ["build/eco/views/mdp_slice.lef", "build/eco/views/mdp_slice_pins.csv"]
