# Slice top, revision C at 870 MHz
include = ["signoff/issue_slice.limits.toml", "signoff/issue_slice.common.toml"]
design = "designs/issue_slice_870.json"

[files]
synth = "build/issue_slice_870/synth.v"
def = "build/issue_slice_870/6_final.def"
gds = "build/issue_slice_870/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints_870/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

# Hardened partitions, with their revision C views and their own sign-off runs

[[macro]]
name = "issue_lane"
lef = "build/issue_lane_870/issue_lane.lef"
gds = "build/issue_lane_870/6_final.gds"
lib = { slow = "build/issue_lane_870/issue_lane.slow.lib", typical = "build/issue_lane_870/issue_lane.typical.lib", fast = "build/issue_lane_870/issue_lane.fast.lib" }
report = "build/signoff/issue_lane_870/report.json"

[[macro]]
name = "exec_unit"
lef = "build/exec_unit_870/exec_unit.lef"
gds = "build/exec_unit_870/6_final.gds"
lib = { slow = "build/exec_unit_870/exec_unit.slow.lib", typical = "build/exec_unit_870/exec_unit.typical.lib", fast = "build/exec_unit_870/exec_unit.fast.lib" }
report = "build/signoff/exec_unit_870/report.json"

# Revision B's release 1.2 layout, which the timing ECO rounds and the identification change start from
[frozen]
start = "build/issue_slice_833_r12/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision C's rounds size, swap, buffer and move cells of revision B's release 1.2 top, and its identification change moves the loads of four BLOCK_ID bits to free tie cells, so its logic differs from revision B's only by those ties, which the equivalence of the layout with revision C's RTL covers"

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.15"

[[goal]]
figure = "period_ns"
max = 1.15

# At most 5% of the cells touched by the rounds
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.05
