# Execution partition: four 64-bit ALUs and the bypass network
kind = "block"
kit = "asap7"

# Twice the partition's own estimate of 24,000 cells
cells = 48000

# Share of the 3% static drop left inside the partition
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 83.16 x 56.43 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 4700
