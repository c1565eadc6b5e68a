# Slice constraints, functional mode, with a port budget copy that lacks one reason

# Core clock
set core_period 1250
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock, rising with every second core_clk edge
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source tests/cases/sdc_reasons_bad/no_reason/issue_slice.ports.sdc
