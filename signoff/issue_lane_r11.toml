# Lane partition, release 1.1
include = ["signoff/issue_lane.limits.toml", "signoff/issue_lane.common.toml"]
design = "build/release-1.0/designs/issue_lane.json"

[files]
synth = "build/issue_lane/synth.v"
def = "build/issue_lane_r11/6_final.def"
gds = "build/issue_lane_r11/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_lane.shift.sdc"]

# Release 1.0's layout of the same revision with spare cells added
[frozen]
start = "build/issue_lane/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "release 1.1 adds spare cells in free sites of release 1.0's layout and moves no other cell"

# Spare cells are 1 to 2% of the cells
[[goal]]
figure = "spare_share"
value = "cells_added / placed_cells"
min = 0.01
max = 0.02
