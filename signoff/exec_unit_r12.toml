# Execution partition, release 1.2
include = ["signoff/exec_unit.limits.toml", "signoff/exec_unit.common.toml"]
design = "designs/exec_unit.json"

[files]
synth = "build/exec_unit/synth.v"
def = "build/exec_unit_r12/6_final.def"
gds = "build/exec_unit_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exec_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_unit.shift.sdc"]

# Release 1.1's layout of the same revision, unchanged
[frozen]
start = "build/exec_unit_r11/6_final.def"
keep = ["netlist", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes only the top's wires, so each partition's layout is release 1.1's"

# A metal-only release adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
