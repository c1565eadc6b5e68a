# Lane partition: wakeup/select queue, payload SRAM and two register-file read ports; placed four times
kind = "block"
kit = "asap7"

# Twice the lane's own estimate of 18,000 cells
cells = 36000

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

# Macro power assumed for the drop analysis
[power]
macro_mw = { fakeregfile_128x64 = 1.2, fakeregfile_32x46 = 0.5 }

# Outline fixed at RTL freeze: 97.20 x 74.52 um, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 7250
