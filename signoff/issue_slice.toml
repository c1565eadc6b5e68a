include = "signoff/issue_slice.limits.toml"
design = "designs/issue_slice.json"

[files]
synth = "build/issue_slice/synth.v"
def = "build/issue_slice/final.def"
gds = "build/issue_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
