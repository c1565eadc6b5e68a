# Slice top, release 1.2, revision B at 833 MHz
include = ["signoff/issue_slice.limits.toml", "signoff/issue_slice.common.toml"]
design = "designs/issue_slice_833.json"

[files]
synth = "build/issue_slice_833_r12/synth.v"
def = "build/issue_slice_833_r12/6_final.def"
gds = "build/issue_slice_833_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

# Hardened partitions, with their release 1.2 views (release 1.1's) and their own sign-off runs

[[macro]]
name = "issue_lane"
lef = "build/issue_lane_833_r12/issue_lane.lef"
gds = "build/issue_lane_833_r12/6_final.gds"
lib = { slow = "build/issue_lane_833_r12/issue_lane.slow.lib", typical = "build/issue_lane_833_r12/issue_lane.typical.lib", fast = "build/issue_lane_833_r12/issue_lane.fast.lib" }
report = "build/signoff/issue_lane_833_r12/report.json"

[[macro]]
name = "exec_unit"
lef = "build/exec_unit_833_r12/exec_unit.lef"
gds = "build/exec_unit_833_r12/6_final.gds"
lib = { slow = "build/exec_unit_833_r12/exec_unit.slow.lib", typical = "build/exec_unit_833_r12/exec_unit.typical.lib", fast = "build/exec_unit_833_r12/exec_unit.fast.lib" }
report = "build/signoff/exec_unit_833_r12/report.json"

# Release 1.1's layout of the same revision with the release fields' loads moved to spare tie cells
[frozen]
start = "build/issue_slice_833_r11/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change moves the loads of BLOCK_ID's release bits from their tie cells to spare tie cells, on the layers that the release fields' wires of release 1.1 use"

# The workload at the revision's period, for power
[power]
workload = "+test=workload +seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2

# A metal-only release removes, resizes and moves no cell
[[goal]]
figure = "cells_changed"
value = "cells_removed + cells_resized + cells_moved"
max = 0

# Sign-off's netlist leaves out a tie cell whose output is open, so the two spare tie cells that the change connects
# count as added. The frozen base layers show that no cell is added.
[[goal]]
figure = "spare_ties_connected"
value = "cells_added"
max = 2
