# Lane partition, release 1.2, revision B at 833 MHz
# The layout is release 1.1's, copied unchanged, and make release-digests shows the files equal. Sign-off takes no
# frozen comparison of a layout with itself, so this configuration has none.
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "designs/issue_lane.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane_833_r12/6_final.def"
gds = "build/issue_lane_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2
