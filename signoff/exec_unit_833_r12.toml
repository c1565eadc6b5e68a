# Execution partition, release 1.2, revision B at 833 MHz
# The layout is release 1.1's, copied unchanged, and make release-digests shows the files equal. Sign-off takes no
# frozen comparison of a layout with itself, so this configuration has none.
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "designs/exec_unit.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit_833_r12/6_final.def"
gds = "build/exec_unit_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2
