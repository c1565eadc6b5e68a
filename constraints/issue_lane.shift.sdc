# Lane constraints, shift mode

# Shift clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source constraints/macros.sdc
source constraints/issue_lane.ports.sdc
