# Execution partition, revision C at 870 MHz
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "designs/exec_unit_870.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit_870/6_final.def"
gds = "build/exec_unit_870/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints_870/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]

# Revision B's release 1.2 layout, which the timing ECO rounds start from
[frozen]
start = "build/exec_unit_833_r12/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision C's rounds size, swap, buffer and move cells of revision B's release 1.2 layout and change no function, pin or clock-tree topology"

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
