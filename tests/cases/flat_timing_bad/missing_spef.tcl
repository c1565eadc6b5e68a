# Names lane parasitics that do not exist, which the check must refuse rather than time without them
source build/checks/flat_timing/inputs.tcl
dict set spef issue_lane slow build/checks/flat_timing/missing/issue_lane.slow.spef
