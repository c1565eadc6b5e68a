# Slice top, revision B's release 1.2 layout timed at revision C's 870 MHz
# Revision C is made by timing ECO rounds on this layout. The configuration measures how far it is from 1.15 ns,
# so run it with --only timing and its own --out, after the partitions' runs. Its figures are not sign-off figures.
# The bench runs on revision C's description with it, which reads BLOCK_ID 0x5351_C103.
include = ["signoff/issue_slice.limits.toml", "signoff/issue_slice.common.toml"]
design = "designs/issue_slice_870.json"

[files]
synth = "build/issue_slice_833_r12/synth.v"
def = "build/issue_slice_833_r12/6_final.def"
gds = "build/issue_slice_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints_870/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

# Hardened partitions, revision B's release 1.2 views

[[macro]]
name = "issue_lane"
lef = "build/issue_lane_833_r12/issue_lane.lef"
gds = "build/issue_lane_833_r12/6_final.gds"
lib = { slow = "build/issue_lane_833_r12/issue_lane.slow.lib", typical = "build/issue_lane_833_r12/issue_lane.typical.lib", fast = "build/issue_lane_833_r12/issue_lane.fast.lib" }
report = "build/signoff/issue_lane_870_gap/report.json"

[[macro]]
name = "exec_unit"
lef = "build/exec_unit_833_r12/exec_unit.lef"
gds = "build/exec_unit_833_r12/6_final.gds"
lib = { slow = "build/exec_unit_833_r12/exec_unit.slow.lib", typical = "build/exec_unit_833_r12/exec_unit.typical.lib", fast = "build/exec_unit_833_r12/exec_unit.fast.lib" }
report = "build/signoff/exec_unit_870_gap/report.json"

[power]
workload = "+test=workload +seed=1 +period_ns=1.15"

[[goal]]
figure = "period_ns"
max = 1.15
