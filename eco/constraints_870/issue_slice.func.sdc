# Slice constraints, functional mode, revision C

# Core clock at 870 MHz
set core_period 1150
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock, rising with every second core_clk edge
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source constraints/issue_slice.ports.sdc
