include = "signoff/egr.limits.toml"
design = "design.json"

[files]
synth = "build/egr/synth.v"
def = "build/egr/6_final.def"
gds = "build/egr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"
