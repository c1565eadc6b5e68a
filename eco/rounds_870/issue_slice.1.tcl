# Top, round 1

# Lift the wakeup wires between lanes
# The failing endpoints are the lanes' wake_in pins, fed from other lanes' wake_tag through the repeaters that run
# round the execution partition, so the repeaters are sized with the partitions' revision C views in place.
dict set round_settings setup_margin 10

# Pad no hold endpoint that meets
# Every endpoint meets hold with the views in place, and at a margin of 0 the repair pads the 84 that meet it
# narrowly with 33 buffers. A margin just under 0 mends only endpoints that miss.
dict set round_settings hold_margin -0.1
