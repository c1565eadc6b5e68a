# Lane partition, release 1.2
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "designs/issue_lane.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane_r12/6_final.def"
gds = "build/issue_lane_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]

# Release 1.1's layout of the same revision, unchanged
[frozen]
start = "build/issue_lane_r11/6_final.def"
keep = ["netlist", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes only the top's wires, so each partition's layout is release 1.1's"

# A metal-only release adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
