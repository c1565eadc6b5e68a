# Lane partition, release 1.2
# The layout is release 1.1's, copied unchanged, and make release-digests shows the files equal. Sign-off takes no
# frozen comparison of a layout with itself, so this configuration has none.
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
