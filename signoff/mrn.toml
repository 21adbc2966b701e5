include = ["signoff/mrn.limits.toml", "signoff/mrn.power.toml"]
design = "design.json"

[files]
synth = "build/mrn/synth/mrn.v"
def = "build/mrn/final/mrn.def"
gds = "build/mrn/final/mrn.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mrn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrn_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
