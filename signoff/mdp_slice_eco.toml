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
