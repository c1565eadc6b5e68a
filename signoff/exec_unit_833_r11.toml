# Execution partition, release 1.1, revision B at 833 MHz
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "build/release-1.0/designs/exec_unit.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit_833_r11/6_final.def"
gds = "build/exec_unit_833_r11/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]

# Release 1.0's layout of the same revision with spare cells added
[frozen]
start = "build/exec_unit_833/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "release 1.1 adds spare cells in free sites of release 1.0's layout and moves no other cell"

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2

# Spare cells are 1 to 2% of the cells
[[goal]]
figure = "spare_share"
value = "cells_added / placed_cells"
min = 0.01
max = 0.02
