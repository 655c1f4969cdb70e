# Release 1.5: counter read-clear, a metal-only change on the spare-cell base
# of release 1.4. The locked limits are the standard grade's; the design is
# the copy in build/metal/src (release 1.1 with metal/*.patch), and every
# built file is the change's own.
include = "signoff/mdp_slice.limits.toml"
name = "mdp_slice-metal"
design = "metal/design.json"
patience = 3

[files]
synth = "build/metal/syn/1_synth.v"
def = "build/metal/layout/6_final.def"
gds = "build/metal/layout/6_final.gds"

# The start is the release 1.4 routed layout as make spare-layout rebuilds it.
# The change connects spares of islands cfg1 and col01 and routes the touched
# nets on M1 to M4 with vias V1 to V3; every other layer is held.
[frozen]
start = "build/spare/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_cfg1_sdff_0"]
reason = "spare_cfg1_sdff_0 is the spare scan flop of island cfg1 that becomes the read-clear bit of register 3, a new sink on the ungated clock tree, clocked from the leaf net clknet_leaf_75_clk; it is not moved."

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the flops of release 1.1 and 1.5 joined a chain in their change stages"

[power]
workload = "test=workload"

# CHANGE TARGETS
# Set from the mapping table (derivation in the release 1.5 run record): no
# cell added, removed, moved or resized; the 29 nets whose pins change (13
# design nets that gain or lose a pin, 3 tie nets, 13 new nets) routed
# again, and at most one neighbour moved for each of them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 29
max = 58

# HAND-OFF VIEWS
[[rebuilt]]
committed = "metal/views/*.lef"
built = "build/metal/views/*.lef"

[[rebuilt]]
committed = "metal/views/*.lib"
built = "build/metal/views/*.lib"

[[rebuilt]]
committed = "metal/views/*.csv"
built = "build/metal/views/*.csv"

# FAULTS
# The copy in the build folder with the new logic wrong in four ways.
[[fault]]
patch = "tests/faults/metal_clear_without_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_clear_other_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_bit_from_data0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_read_after_clear.patch"
fails = "bench"

# The mapping with a NOR2 in place of the NAND2 that selects a read of
# register 2.
[[fault]]
name = "metal_mapping_with_a_nor"
build = "sed -i -e 's/spare_col01_nand2_0,NAND2x1_ASAP7_75t_R/spare_col01_nor2_0,NOR2x1_ASAP7_75t_R/' -e 's/\\(spare_col01_nor2_0,NOR2x1_ASAP7_75t_R,[AB],[^,]*,\\)spare_col01_tie_high/\\1spare_col01_tie_low/' metal/mapping.csv"
command = "make check-metal-mapping"
says = "FAIL outputs or next state differ"
needs = ["build/spare/layout/6_final.def"]

# Damaged layout results and views for the project's own checks. The metal-
# targets run the ECO's checks on the change's folders and hold its layout
# themselves. A damaged view, and the views and routed copy that make could
# remake over it, are held with METAL_HOLD.
[[fault]]
name = "metal_slvt_netlist"
build = "python3 tests/faults/damage.py slvt build/metal/layout/6_final.v"
command = "make metal-check-vt"
says = "FAIL SLVT"
needs = ["build/metal/layout/6_final.v"]

[[fault]]
name = "metal_slow_clock_leaf"
build = "python3 tests/faults/damage.py slow_leaf build/metal/layout/6_final.spef"
command = "make metal-check-clock"
says = "FAIL skew"
needs = ["build/metal/layout/6_final.def", "build/metal/layout/6_final.spef"]

[[fault]]
name = "metal_swapped_chain_report"
build = "python3 tests/faults/damage.py swap_chain build/metal/layout/reports/3_scan_chains.txt"
command = "make metal-check-scan"
says = "SCAN FAIL"
needs = ["build/metal/layout/6_final.v", "build/metal/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "metal_port_to_gate"
build = "python3 tests/faults/damage.py port_to_gate build/metal/layout/6_final.v"
command = "make metal-check-ports"
says = "w_fill_data[0] reaches no flop"
needs = ["build/metal/layout/6_final.v", "build/metal/layout/reports/3_scan_chains.txt"]

[[fault]]
name = "metal_flat_abutment_net_removed"
build = "python3 tests/faults/damage.py drop_port_net build/metal/layout/6_final.spef"
command = "make metal-check-flat-abutment"
says = "loaded nets without parasitics"
needs = ["build/metal/layout/6_final.v", "build/metal/layout/6_final.spef"]

[[fault]]
name = "metal_late_setup_arc"
build = "python3 tests/faults/damage.py late_setup build/metal/views/mdp_slice_ss.lib"
command = "make metal-check-views METAL_HOLD='build/metal/views/mdp_slice_ss.lib build/metal/views/mdp_slice_tt.lib build/metal/views/mdp_slice_ff.lib build/metal/views/routed/6_final.odb'"
says = "FAIL ss input setup w_cmd_valid"
needs = ["build/metal/views/mdp_slice_ss.lib", "build/metal/views/mdp_slice_tt.lib", "build/metal/views/mdp_slice_ff.lib",
         "build/metal/views/routed/6_final.odb", "build/metal/views/routed/6_final.spef", "build/metal/views/routed/6_final.v"]

[[fault]]
name = "metal_long_hold_arc"
build = "python3 tests/faults/damage.py long_hold build/metal/views/mdp_slice_ff.lib"
command = "make metal-check-abutment METAL_HOLD='build/metal/views/mdp_slice_ss.lib build/metal/views/mdp_slice_tt.lib build/metal/views/mdp_slice_ff.lib build/metal/views/routed/6_final.odb'"
says = "FAIL ff hold east/w_fill_data[281]"
needs = ["build/metal/views/mdp_slice_ss.lib", "build/metal/views/mdp_slice_tt.lib", "build/metal/views/mdp_slice_ff.lib",
         "build/metal/views/routed/6_final.odb", "build/metal/views/routed/6_final.spef", "build/metal/views/routed/6_final.v"]

[[fault]]
name = "metal_moved_east_pin_lef"
build = "python3 tests/faults/damage.py move_lef_pin build/metal/views/mdp_slice.lef"
command = "make metal-check-handoff METAL_HOLD='build/metal/views/mdp_slice.lef build/metal/views/mdp_slice_ss.lib build/metal/views/mdp_slice_tt.lib build/metal/views/mdp_slice_ff.lib build/metal/views/mdp_slice_func.sdc build/metal/views/mdp_slice_shift.sdc build/metal/views/mdp_slice_pins.csv build/metal/views/routed/6_final.v'"
says = "1 differ in offset or layer"
needs = ["build/metal/views/mdp_slice.lef", "build/metal/views/mdp_slice_ss.lib", "build/metal/views/mdp_slice_tt.lib", "build/metal/views/mdp_slice_ff.lib",
         "build/metal/views/routed/6_final.v", "build/metal/layout/6_final.def"]

[[fault]]
name = "metal_abstract_off_release_1_1"
build = "python3 tests/faults/damage.py move_lef_pin build/metal/views/mdp_slice.lef"
command = "make check-metal-views METAL_HOLD='build/metal/views/mdp_slice.lef build/metal/views/mdp_slice_pins.csv'"
says = "FAIL mdp_slice.lef differs from the committed view"
needs = ["build/metal/views/mdp_slice.lef", "build/metal/views/mdp_slice_pins.csv"]

# The own checks of the used and the free spares.
[[fault]]
name = "metal_used_flop_clock_cut"
build = "python3 tests/faults/damage.py cut_used_clock build/metal/layout/6_final.def && python3 tests/faults/damage.py cut_used_clock build/metal/layout/6_final.spef"
command = "make metal-check-clock"
says = "spare_cfg1_sdff_0/CLK floats"
needs = ["build/metal/layout/6_final.def", "build/metal/layout/6_final.spef"]

[[fault]]
name = "metal_free_spare_untied"
build = "python3 tests/faults/damage.py untie_free_spare build/metal/layout/6_final.def && rm -f build/metal/views/mdp_slice_islands.csv"
command = "make metal-islands"
says = "FAIL spare_cfg1_nand2_2/A is on _06770_, not a tie net of island cfg1"
needs = ["build/metal/layout/6_final.def"]

# The masks that the change opens, as the layer comparison lists them.
[[rebuilt]]
committed = "metal/views/mdp_slice_masks.txt"
built = "build/metal/views/mdp_slice_masks.txt"

# A shape added on M5, a frozen layer, and a fill cell moved by one site.
[[fault]]
name = "metal_shape_on_m5"
build = "python3 tests/faults/damage.py extra_m5_shape build/metal/layout/6_final.gds && rm -f build/metal/views/mdp_slice_masks.txt"
command = "make metal-layers"
says = "M5 changes in the GDS but is not open"
needs = ["build/metal/layout/6_final.gds", "build/metal/layout/6_final.def", "build/spare/layout/6_final.gds", "build/spare/layout/6_final.def"]

[[fault]]
name = "metal_fill_cell_moved"
build = "python3 tests/faults/damage.py move_fill_cell build/metal/layout/6_final.def && rm -f build/metal/views/mdp_slice_masks.txt"
command = "make metal-layers"
says = "components moved: FILLER_0_1016"
needs = ["build/metal/layout/6_final.gds", "build/metal/layout/6_final.def", "build/spare/layout/6_final.gds", "build/spare/layout/6_final.def"]
