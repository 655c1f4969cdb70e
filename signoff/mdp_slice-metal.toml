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
