# Lane partition, revision B at 833 MHz
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "build/release-1.0/designs/issue_lane.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane_833/6_final.def"
gds = "build/issue_lane_833/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]

# Only the timing ECO may differ from revision A
[frozen]
start = "build/issue_lane/6_final.def"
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
