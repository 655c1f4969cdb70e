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
