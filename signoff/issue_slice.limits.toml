# Integer issue and register-read slice: top level with four lanes and the execution partition
kind = "block"
kit = "asap7"

# Twice the top's estimate of 10,000 cells of its own
cells = 20000

# Share of the 3% static drop taken by the top's grid
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Dispatch in and credits out
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Result bus
[[timing.port]]
name = "res_*"
modes = ["func"]
output_pct = [0, 50]

# Load announcement and return, from across the core
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_pct = [0, 55]

# AXI4-Lite, in percent of axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Sustained issue rate of the workload, micro-ops per 1,000 cycles (four a cycle)
[[goal]]
figure = "bench_uops_per_kcycle"
min = 3900

# Outline fixed at RTL freeze: 299.16 x 159.03 um, from the partitions' outlines and channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 47600
