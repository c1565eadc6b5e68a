# Lane partition, revision B's release 1.2 layout timed at revision C's 870 MHz
# Revision C is made by timing ECO rounds on this layout. The configuration measures how far it is from 1.15 ns,
# so run it with --only timing and its own --out. Its figures are not sign-off figures.
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "designs/issue_lane_870.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane_833_r12/6_final.def"
gds = "build/issue_lane_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints_870/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]

[power]
workload = "+test=workload +seed=1 +period_ns=1.15"

[[goal]]
figure = "period_ns"
max = 1.15
