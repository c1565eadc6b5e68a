# Top routing settings

# Timing repair
# Hold keeps 15 ps in hand, as in the clock tree stage, for the flat timing of the top's inputs.
set setup_margin 10
set hold_margin 15

# Routing
# Signals stay on M2 to M7, the partitions' abstracts close M1 to M6 over them, and M8 and M9 carry only the mesh.
# Detailed routing starts only within the allowance of timing at global route.
set route_layer_adjustments {}
set route_slack_allowance 10
