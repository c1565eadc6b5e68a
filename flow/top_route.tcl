# Top routing settings

# Timing repair
# Hold keeps 8 ps in hand, as in the partitions, for the flat timing that reads them inside the top.
set setup_margin 10
set hold_margin 8

# Routing
# Signals stay on M2 to M7, the partitions' abstracts close M1 to M6 over them, and M8 and M9 carry only the mesh.
# Detailed routing starts only within the allowance of timing at global route.
set route_layer_adjustments {}
set route_slack_allowance 10
