include = "signoff/mdp_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mdp_slice/1_synth.v"
def = "build/mdp_slice/6_final.def"
gds = "build/mdp_slice/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# HAND-OFF VIEWS
# The committed abstract, models and pin table must equal the ones that
# make handoff has just written.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.csv"
built = "build/views/*.csv"

# FAULTS
# Damaged RTL, model and benches for the testbench and the reset check, and
# damaged layout results for the project's own checks. Make is told not to
# remake a damaged result from its inputs.
[[fault]]
patch = "tests/faults/credit_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/accept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/model_write_edge.patch"
command = "make model-test"
says = "MODEL FAIL"

[[fault]]
patch = "tests/faults/no_reset_cycle.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/mdp_slice/6_final.v"
command = "make -o build/mdp_slice/6_final.v check-vt"
says = "FAIL SLVT"
needs = ["build/mdp_slice/6_final.v"]

[[fault]]
name = "slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/mdp_slice/6_final.spef"
command = "make -o build/mdp_slice/6_final.def -o build/mdp_slice/6_final.spef check-clock"
says = "FAIL skew"
needs = ["build/mdp_slice/6_final.def", "build/mdp_slice/6_final.spef"]

[[fault]]
name = "swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/mdp_slice/reports/3_scan_chains.txt"
command = "make -o build/mdp_slice/6_final.v -o build/mdp_slice/reports/3_scan_chains.txt check-scan"
says = "SCAN FAIL"
needs = ["build/mdp_slice/6_final.v", "build/mdp_slice/reports/3_scan_chains.txt"]

[[fault]]
name = "moved_east_pin"
build = "python3 tests/faults/damage.py move_pin build/mdp_slice/3_place.def"
command = "make -o build/mdp_slice/3_place.def check-floorplan"
says = "1 differ"
needs = ["build/mdp_slice/3_place.def"]

[[fault]]
name = "port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/mdp_slice/6_final.v"
command = "make -o build/mdp_slice/6_final.v -o build/mdp_slice/reports/3_scan_chains.txt check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/mdp_slice/6_final.v"]

# The view faults hold every model and the routed copy with -o, so that make
# neither copies the layout again nor rebuilds a model from it after a change
# to the view scripts. The stamps still hash the copy, the models and the
# netlist.
[[fault]]
name = "late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/views/mdp_slice_ss.lib"
command = "make -o build/views/mdp_slice_ss.lib -o build/views/mdp_slice_tt.lib -o build/views/mdp_slice_ff.lib -o build/views/routed/6_final.odb check-views"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/views/mdp_slice_ss.lib", "build/views/mdp_slice_tt.lib", "build/views/mdp_slice_ff.lib",
         "build/views/routed/6_final.odb", "build/views/routed/6_final.spef", "build/views/routed/6_final.v"]

[[fault]]
name = "long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/views/mdp_slice_ff.lib"
command = "make -o build/views/mdp_slice_ss.lib -o build/views/mdp_slice_tt.lib -o build/views/mdp_slice_ff.lib -o build/views/routed/6_final.odb check-abutment"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/views/mdp_slice_ss.lib", "build/views/mdp_slice_tt.lib", "build/views/mdp_slice_ff.lib",
         "build/views/routed/6_final.odb", "build/views/routed/6_final.spef", "build/views/routed/6_final.v"]

[[fault]]
name = "moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/views/mdp_slice.lef"
command = "make -o build/views/mdp_slice.lef -o build/views/mdp_slice_ss.lib -o build/views/mdp_slice_tt.lib -o build/views/mdp_slice_ff.lib -o build/views/mdp_slice_func.sdc -o build/views/mdp_slice_shift.sdc -o build/views/mdp_slice_pins.csv -o build/views/routed/6_final.v -o build/mdp_slice/6_final.def check-handoff"
says = "1 differ in offset or layer"
needs = ["build/views/mdp_slice.lef", "build/views/mdp_slice_ss.lib", "build/views/mdp_slice_tt.lib", "build/views/mdp_slice_ff.lib",
         "build/views/routed/6_final.v", "build/mdp_slice/6_final.def"]
