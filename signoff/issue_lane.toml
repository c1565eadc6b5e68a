# Lane partition
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "build/release-1.0/designs/issue_lane.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane/6_final.def"
gds = "build/issue_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]
