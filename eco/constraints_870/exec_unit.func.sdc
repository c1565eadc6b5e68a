# Execution constraints, functional mode, revision C

# Core clock at 870 MHz
set core_period 1150
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source constraints/exec_unit.ports.sdc
