# Slice top, revision B at 833 MHz
include = ["signoff/issue_slice.limits.toml", "signoff/issue_slice.common.toml"]
design = "build/release-1.0/designs/issue_slice.json"

[files]
synth = "build/issue_slice/synth.v"
def = "build/issue_slice_833/6_final.def"
gds = "build/issue_slice_833/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

# Hardened partitions, with their routed views and their own sign-off runs
[[macro]]
name = "issue_lane"
lef = "build/issue_lane_833/issue_lane.lef"
gds = "build/issue_lane_833/6_final.gds"
lib = { slow = "build/issue_lane_833/issue_lane.slow.lib", typical = "build/issue_lane_833/issue_lane.typical.lib", fast = "build/issue_lane_833/issue_lane.fast.lib" }
report = "build/signoff/issue_lane_833/report.json"

[[macro]]
name = "exec_unit"
lef = "build/exec_unit_833/exec_unit.lef"
gds = "build/exec_unit_833/6_final.gds"
lib = { slow = "build/exec_unit_833/exec_unit.slow.lib", typical = "build/exec_unit_833/exec_unit.typical.lib", fast = "build/exec_unit_833/exec_unit.fast.lib" }
report = "build/signoff/exec_unit_833/report.json"

# Only the timing ECO may differ from revision A
[frozen]
start = "build/issue_slice/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2

# At most 5% of the cells touched by the ECO
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.05
