# Release 1.4: the spare-cell base. Release 1.1's routed layout with islands
# of spare cells in its free sites, for metal-only changes. The locked limits
# are the standard grade's; the design is release 1.1's patched copy in
# build/eco/src, and every built file is the base's own.
include = "signoff/mdp_slice.limits.toml"
name = "mdp_slice-spare"
design = "spare/design.json"
patience = 3

[files]
synth = "build/eco/syn/1_synth.v"
def = "build/spare/layout/6_final.def"
gds = "build/spare/layout/6_final.gds"

# The start is the release 1.1 routed layout as make eco-layout rebuilds it.
# Fill and decap are taken out where the islands go and placed again after
# routing; the check leaves fill and decap out of every item.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare_* are the spare-cell islands that the base adds: gates, a scan flop and two tie cells an island, every input on a tie net of its own island, outputs open, the flop's clock tied low; no release 1.1 cell or connection changes."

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; release 1.1's flop joined a chain in the ECO stage"

[power]
workload = "test=workload"

# ECO TARGETS
# Set from the plan before the spare stage's first run (derivation in the
# release 1.4 run record): 40 islands of 18 cells; no start cell removed or
# moved; the 80 tie nets, two an island, routed new, and at most one routed
# start net moved off its track for each of them.
[[goal]]
figure = "cells_added"
min = 720
max = 720

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 80
max = 160

# HAND-OFF VIEWS
[[rebuilt]]
committed = "spare/views/*.lef"
built = "build/spare/views/*.lef"

[[rebuilt]]
committed = "spare/views/*.lib"
built = "build/spare/views/*.lib"

[[rebuilt]]
committed = "spare/views/*.csv"
built = "build/spare/views/*.csv"

# FAULTS
# The patched copy in the build folder with the pairing-disable bit ignored,
# so that pairs still form with the bit at 1.
[[fault]]
patch = "tests/faults/eco_pairing_ignored.patch"
fails = "bench"

# Damaged base layout results and views for the project's own checks. The
# spare- targets run the ECO's checks on the base's folders and hold its
# layout themselves. A damaged view, and the views and routed copy that make
# could remake over it, are held with SPARE_HOLD.
[[fault]]
name = "spare_slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/spare/layout/6_final.v"
command = "make spare-check-vt"
says = "FAIL SLVT"
needs = ["build/spare/layout/6_final.v"]

[[fault]]
name = "spare_slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/spare/layout/6_final.spef"
command = "make spare-check-clock"
says = "FAIL skew"
needs = ["build/spare/layout/6_final.def", "build/spare/layout/6_final.spef"]

[[fault]]
name = "spare_swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/spare/layout/reports/3_scan_chains.txt"
command = "make spare-check-scan"
says = "SCAN FAIL"
needs = ["build/spare/layout/6_final.v", "build/spare/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "spare_port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/spare/layout/6_final.v"
command = "make spare-check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/spare/layout/6_final.v", "build/spare/layout/reports/3_scan_chains.txt"]

# The flat pair of two slices loses the parasitics of one link net.
[[fault]]
name = "spare_flat_abutment_net_removed"
build = "python3 tests/faults/damage.py drop_port_net build/spare/layout/6_final.spef"
command = "make spare-check-flat-abutment"
says = "loaded nets without parasitics"
needs = ["build/spare/layout/6_final.v", "build/spare/layout/6_final.spef"]

[[fault]]
name = "spare_late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/spare/views/mdp_slice_ss.lib"
command = "make spare-check-views SPARE_HOLD='build/spare/views/mdp_slice_ss.lib build/spare/views/mdp_slice_tt.lib build/spare/views/mdp_slice_ff.lib build/spare/views/routed/6_final.odb'"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/spare/views/mdp_slice_ss.lib", "build/spare/views/mdp_slice_tt.lib", "build/spare/views/mdp_slice_ff.lib",
         "build/spare/views/routed/6_final.odb", "build/spare/views/routed/6_final.spef", "build/spare/views/routed/6_final.v"]

[[fault]]
name = "spare_long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/spare/views/mdp_slice_ff.lib"
command = "make spare-check-abutment SPARE_HOLD='build/spare/views/mdp_slice_ss.lib build/spare/views/mdp_slice_tt.lib build/spare/views/mdp_slice_ff.lib build/spare/views/routed/6_final.odb'"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/spare/views/mdp_slice_ss.lib", "build/spare/views/mdp_slice_tt.lib", "build/spare/views/mdp_slice_ff.lib",
         "build/spare/views/routed/6_final.odb", "build/spare/views/routed/6_final.spef", "build/spare/views/routed/6_final.v"]

[[fault]]
name = "spare_moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/spare/views/mdp_slice.lef"
command = "make spare-check-handoff SPARE_HOLD='build/spare/views/mdp_slice.lef build/spare/views/mdp_slice_ss.lib build/spare/views/mdp_slice_tt.lib build/spare/views/mdp_slice_ff.lib build/spare/views/mdp_slice_func.sdc build/spare/views/mdp_slice_shift.sdc build/spare/views/mdp_slice_pins.csv build/spare/views/routed/6_final.v'"
says = "1 differ in offset or layer"
needs = ["build/spare/views/mdp_slice.lef", "build/spare/views/mdp_slice_ss.lib", "build/spare/views/mdp_slice_tt.lib", "build/spare/views/mdp_slice_ff.lib",
         "build/spare/views/routed/6_final.v", "build/spare/layout/6_final.def"]

[[fault]]
name = "spare_abstract_off_release_1_1"
build = "python3 tests/faults/damage.py move_lef_pin build/spare/views/mdp_slice.lef"
command = "make check-spare-views SPARE_HOLD='build/spare/views/mdp_slice.lef build/spare/views/mdp_slice_pins.csv'"
says = "FAIL mdp_slice.lef differs from the committed view"
needs = ["build/spare/views/mdp_slice.lef", "build/spare/views/mdp_slice_pins.csv"]

# The base's own checks of its spares.
[[fault]]
name = "spare_clock_floats"
build = "python3 tests/faults/damage.py float_spare_clock build/spare/layout/6_final.def && python3 tests/faults/damage.py float_spare_clock build/spare/layout/6_final.spef"
command = "make spare-check-clock"
says = "spare_cfg0_sdff_0/CLK floats"
needs = ["build/spare/layout/6_final.def", "build/spare/layout/6_final.spef"]

[[fault]]
name = "spare_prefix_on_clock_tree"
build = "python3 tests/faults/damage.py rename_into_spare build/spare/layout/6_final.def && python3 tests/faults/damage.py rename_into_spare build/spare/layout/6_final.spef"
command = "make spare-check-clock"
says = "not a tie-low net"
needs = ["build/spare/layout/6_final.def", "build/spare/layout/6_final.spef"]

[[fault]]
name = "spare_flop_on_chain"
build = "python3 tests/faults/damage.py rename_into_spare build/mdp_slice/3_place.def"
command = "make -o build/mdp_slice/3_place.def check-floorplan"
says = "on a chain"
needs = ["build/mdp_slice/3_place.def"]

[[fault]]
name = "spare_island_out_of_reach"
build = "python3 tests/faults/damage.py move_island build/spare/layout/6_final.def && rm -f build/spare/views/mdp_slice_islands.csv"
command = "make spare-islands"
says = "FAIL reach"
needs = ["build/spare/layout/6_final.def"]

[[fault]]
name = "spare_mapping_with_a_nor"
build = "sed -i 's/^nand2 eco_pair_disable_next_n /nor2 eco_pair_disable_next_n /' spare/reference_change.txt"
command = "make check-spare-mapping"
says = "FAIL outputs or next state differ"
