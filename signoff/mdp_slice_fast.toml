# The 1.1875 GHz grade: the release 1.1 function, synthesized and laid out
# anew at 842 ps in release 1.0's outline, pins and abstract.
include = "signoff/mdp_slice_fast.limits.toml"
name = "mdp_slice_fast"
design = "fast/design.json"
patience = 3

[files]
synth = "build/fast/syn/1_synth.v"
def = "build/fast/layout/6_final.def"
gds = "build/fast/layout/6_final.gds"

# DROP-IN
# The chip places either grade in the same slots, so the ports, pins, their
# order and the outline must be those of the rebuilt release 1.1 layout.
# Everything inside the outline is a new layout.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { n_scan_en = 0 }
ports = ["e_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "fast/views/*.lef"
built = "build/fast/views/*.lef"

[[rebuilt]]
committed = "fast/views/*.lib"
built = "build/fast/views/*.lib"

[[rebuilt]]
committed = "fast/views/*.csv"
built = "build/fast/views/*.csv"

# FAULTS
# The patched copy with the pairing-disable bit ignored, as for release 1.1.
[[fault]]
patch = "tests/faults/fast_pairing_ignored.patch"
fails = "bench"

# Damaged layout results and views of the fast grade for the project's own
# checks. The fast- targets hold the grade's layout themselves. A damaged
# view, and the views and routed copy that make could remake over it, are
# held with FAST_HOLD, because make passes no -o on to the recursive call
# behind each fast- target.
[[fault]]
name = "fast_slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/fast/layout/6_final.v"
command = "make fast-check-vt"
says = "FAIL SLVT"
needs = ["build/fast/layout/6_final.v"]

[[fault]]
name = "fast_slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/fast/layout/6_final.spef"
command = "make fast-check-clock"
says = "FAIL skew"
needs = ["build/fast/layout/6_final.def", "build/fast/layout/6_final.spef"]

[[fault]]
name = "fast_swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/fast/layout/reports/3_scan_chains.txt"
command = "make fast-check-scan"
says = "SCAN FAIL"
needs = ["build/fast/layout/6_final.v", "build/fast/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "fast_port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/fast/layout/6_final.v"
command = "make fast-check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/fast/layout/6_final.v", "build/fast/layout/reports/3_scan_chains.txt"]

# The flat pair of two slices loses the parasitics of one link net.
[[fault]]
name = "fast_flat_abutment_net_removed"
build = "python3 tests/faults/damage.py drop_port_net build/fast/layout/6_final.spef"
command = "make fast-check-flat-abutment"
says = "loaded nets without parasitics"
needs = ["build/fast/layout/6_final.v", "build/fast/layout/6_final.spef"]

[[fault]]
name = "fast_late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/fast/views/mdp_slice_ss.lib"
command = "make fast-check-views FAST_HOLD='build/fast/views/mdp_slice_ss.lib build/fast/views/mdp_slice_tt.lib build/fast/views/mdp_slice_ff.lib build/fast/views/routed/6_final.odb'"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/fast/views/mdp_slice_ss.lib", "build/fast/views/mdp_slice_tt.lib", "build/fast/views/mdp_slice_ff.lib",
         "build/fast/views/routed/6_final.odb", "build/fast/views/routed/6_final.spef", "build/fast/views/routed/6_final.v"]

[[fault]]
name = "fast_long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/fast/views/mdp_slice_ff.lib"
command = "make fast-check-abutment FAST_HOLD='build/fast/views/mdp_slice_ss.lib build/fast/views/mdp_slice_tt.lib build/fast/views/mdp_slice_ff.lib build/fast/views/routed/6_final.odb'"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/fast/views/mdp_slice_ss.lib", "build/fast/views/mdp_slice_tt.lib", "build/fast/views/mdp_slice_ff.lib",
         "build/fast/views/routed/6_final.odb", "build/fast/views/routed/6_final.spef", "build/fast/views/routed/6_final.v"]

[[fault]]
name = "fast_moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/fast/views/mdp_slice.lef"
command = "make fast-check-handoff FAST_HOLD='build/fast/views/mdp_slice.lef build/fast/views/mdp_slice_ss.lib build/fast/views/mdp_slice_tt.lib build/fast/views/mdp_slice_ff.lib build/fast/views/mdp_slice_func.sdc build/fast/views/mdp_slice_shift.sdc build/fast/views/mdp_slice_pins.csv build/fast/views/routed/6_final.v'"
says = "1 differ in offset or layer"
needs = ["build/fast/views/mdp_slice.lef", "build/fast/views/mdp_slice_ss.lib", "build/fast/views/mdp_slice_tt.lib", "build/fast/views/mdp_slice_ff.lib",
         "build/fast/views/routed/6_final.v", "build/fast/layout/6_final.def"]

# The grade must be a drop-in for the release 1.0 macro: its abstract and the
# pins of its table equal views/, and its func budgets are those of its own
# limits.
[[fault]]
name = "fast_abstract_off_release_1_0"
build = "python3 tests/faults/damage.py move_lef_pin build/fast/views/mdp_slice.lef"
command = "make check-fast-views FAST_HOLD='build/fast/views/mdp_slice.lef build/fast/views/mdp_slice_pins.csv'"
says = "FAIL abstract mdp_slice.lef"
needs = ["build/fast/views/mdp_slice.lef", "build/fast/views/mdp_slice_pins.csv"]

[[fault]]
name = "fast_pin_table_off_release_1_0"
build = "python3 tests/faults/damage.py move_table_pin build/fast/views/mdp_slice_pins.csv"
command = "make check-fast-views FAST_HOLD='build/fast/views/mdp_slice.lef build/fast/views/mdp_slice_pins.csv'"
says = "FAIL mdp_slice_pins.csv offset_um"
needs = ["build/fast/views/mdp_slice.lef", "build/fast/views/mdp_slice_pins.csv"]

[[fault]]
name = "fast_func_budget_of_release_1_0"
build = "python3 tests/faults/damage.py release_budget build/fast/views/mdp_slice_pins.csv"
command = "make check-fast-views FAST_HOLD='build/fast/views/mdp_slice.lef build/fast/views/mdp_slice_pins.csv'"
says = "FAIL mdp_slice_pins.csv func_max_ns"
needs = ["build/fast/views/mdp_slice.lef", "build/fast/views/mdp_slice_pins.csv"]
