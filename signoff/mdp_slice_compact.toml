# The compact derivative: the release 1.1 function at 941 ps, synthesized
# and laid out anew in the cost-reduced part's slot of 155.520 x 77.760 um,
# with the standard grade's ports, budgets, pin sides and layers.
include = "signoff/mdp_slice_compact.limits.toml"
name = "mdp_slice_compact"
design = "compact/design.json"
patience = 3

[files]
synth = "build/compact/syn/1_synth.v"
def = "build/compact/layout/6_final.def"
gds = "build/compact/layout/6_final.gds"

# SAME PORTS
# The outline and the north pin offsets are new, so only the port list, the
# directions, the pin edges and their order are held to the rebuilt release
# 1.1 layout.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["compact/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["compact/constraints/shift.sdc"]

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
committed = "compact/views/*.lef"
built = "build/compact/views/*.lef"

[[rebuilt]]
committed = "compact/views/*.lib"
built = "build/compact/views/*.lib"

[[rebuilt]]
committed = "compact/views/*.csv"
built = "build/compact/views/*.csv"

[[rebuilt]]
committed = "compact/views/*.sdc"
built = "build/compact/views/*.sdc"

# FAULTS
# The patched copy with the pairing-disable bit ignored, as for release 1.1.
[[fault]]
patch = "tests/faults/compact_pairing_ignored.patch"
fails = "bench"

# Damaged layout results and views of the derivative for the project's own
# checks. The compact- targets hold the layout themselves. A damaged view,
# and the views and routed copy that make could remake over it, are held
# with COMPACT_HOLD, because make passes no -o on to the recursive call
# behind each compact- target.
[[fault]]
name = "compact_slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/compact/layout/6_final.v"
command = "make compact-check-vt"
says = "FAIL SLVT"
needs = ["build/compact/layout/6_final.v"]

[[fault]]
name = "compact_slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/compact/layout/6_final.spef"
command = "make compact-check-clock"
says = "FAIL skew"
needs = ["build/compact/layout/6_final.def", "build/compact/layout/6_final.spef"]

[[fault]]
name = "compact_swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/compact/layout/reports/3_scan_chains.txt"
command = "make compact-check-scan"
says = "SCAN FAIL"
needs = ["build/compact/layout/6_final.v", "build/compact/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "compact_port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/compact/layout/6_final.v"
command = "make compact-check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/compact/layout/6_final.v", "build/compact/layout/reports/3_scan_chains.txt"]

# The flat pair of two slices loses the parasitics of one link net.
[[fault]]
name = "compact_flat_abutment_net_removed"
build = "python3 tests/faults/damage.py drop_port_net build/compact/layout/6_final.spef"
command = "make compact-check-flat-abutment"
says = "loaded nets without parasitics"
needs = ["build/compact/layout/6_final.v", "build/compact/layout/6_final.spef"]

[[fault]]
name = "compact_late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/compact/views/mdp_slice_ss.lib"
command = "make compact-check-views COMPACT_HOLD='build/compact/views/mdp_slice_ss.lib build/compact/views/mdp_slice_tt.lib build/compact/views/mdp_slice_ff.lib build/compact/views/routed/6_final.odb'"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/compact/views/mdp_slice_ss.lib", "build/compact/views/mdp_slice_tt.lib", "build/compact/views/mdp_slice_ff.lib",
         "build/compact/views/routed/6_final.odb", "build/compact/views/routed/6_final.spef", "build/compact/views/routed/6_final.v"]

[[fault]]
name = "compact_long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/compact/views/mdp_slice_ff.lib"
command = "make compact-check-abutment COMPACT_HOLD='build/compact/views/mdp_slice_ss.lib build/compact/views/mdp_slice_tt.lib build/compact/views/mdp_slice_ff.lib build/compact/views/routed/6_final.odb'"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/compact/views/mdp_slice_ss.lib", "build/compact/views/mdp_slice_tt.lib", "build/compact/views/mdp_slice_ff.lib",
         "build/compact/views/routed/6_final.odb", "build/compact/views/routed/6_final.spef", "build/compact/views/routed/6_final.v"]

[[fault]]
name = "compact_moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/compact/views/mdp_slice.lef"
command = "make compact-check-handoff COMPACT_HOLD='build/compact/views/mdp_slice.lef build/compact/views/mdp_slice_ss.lib build/compact/views/mdp_slice_tt.lib build/compact/views/mdp_slice_ff.lib build/compact/views/mdp_slice_func.sdc build/compact/views/mdp_slice_shift.sdc build/compact/views/mdp_slice_pins.csv build/compact/views/routed/6_final.v'"
says = "1 differ in offset or layer"
needs = ["build/compact/views/mdp_slice.lef", "build/compact/views/mdp_slice_ss.lib", "build/compact/views/mdp_slice_tt.lib", "build/compact/views/mdp_slice_ff.lib",
         "build/compact/views/routed/6_final.v", "build/compact/layout/6_final.def"]

# The pin table must keep release 1.0's west and east pins and put every
# north pin of a lane over its column.
[[fault]]
name = "compact_west_pin_moved"
build = "python3 tests/faults/damage.py move_west_table_pin build/compact/views/mdp_slice_pins.csv"
command = "make check-compact-views COMPACT_HOLD='build/compact/views/mdp_slice.lef build/compact/views/mdp_slice_pins.csv'"
says = "FAIL west offsets"
needs = ["build/compact/views/mdp_slice.lef", "build/compact/views/mdp_slice_pins.csv"]

[[fault]]
name = "compact_north_pin_out_of_column"
build = "python3 tests/faults/damage.py north_pin_out_of_column build/compact/views/mdp_slice_pins.csv"
command = "make check-compact-views COMPACT_HOLD='build/compact/views/mdp_slice.lef build/compact/views/mdp_slice_pins.csv'"
says = "FAIL north lanes"
needs = ["build/compact/views/mdp_slice.lef", "build/compact/views/mdp_slice_pins.csv"]
