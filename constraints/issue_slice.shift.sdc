# Slice constraints, shift mode

# Shift clocks
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set axi_period 10000
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source constraints/issue_slice.ports.sdc
