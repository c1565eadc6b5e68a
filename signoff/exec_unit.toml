# Execution partition
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "build/release-1.0/designs/exec_unit.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit/6_final.def"
gds = "build/exec_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]
