# Execution partition, revision B's release 1.2 layout timed at revision C's 870 MHz
# Revision C is made by timing ECO rounds on this layout. The configuration measures how far it is from 1.15 ns,
# so run it with --only timing and its own --out. Its figures are not sign-off figures.
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "designs/exec_unit_870.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit_833_r12/6_final.def"
gds = "build/exec_unit_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints_870/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]

[power]
workload = "+test=workload +seed=1 +period_ns=1.15"

[[goal]]
figure = "period_ns"
max = 1.15
