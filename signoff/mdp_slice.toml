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
