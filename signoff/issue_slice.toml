# Slice top
include = ["signoff/issue_slice.limits.toml", "signoff/issue_slice.common.toml"]
design = "build/release-1.0/designs/issue_slice.json"

[files]
synth = "build/issue_slice/synth.v"
def = "build/issue_slice/6_final.def"
gds = "build/issue_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

# Hardened partitions, with their routed views and their own sign-off runs
[[macro]]
name = "issue_lane"
lef = "build/issue_lane/issue_lane.lef"
gds = "build/issue_lane/6_final.gds"
lib = { slow = "build/issue_lane/issue_lane.slow.lib", typical = "build/issue_lane/issue_lane.typical.lib", fast = "build/issue_lane/issue_lane.fast.lib" }
report = "build/signoff/issue_lane/report.json"

[[macro]]
name = "exec_unit"
lef = "build/exec_unit/exec_unit.lef"
gds = "build/exec_unit/6_final.gds"
lib = { slow = "build/exec_unit/exec_unit.slow.lib", typical = "build/exec_unit/exec_unit.typical.lib", fast = "build/exec_unit/exec_unit.fast.lib" }
report = "build/signoff/exec_unit/report.json"
