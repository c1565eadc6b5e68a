# Lane constraints, functional mode, revision C

# Core clock at 870 MHz
set core_period 1150
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clocks, variation and ports
source constraints/common.sdc
source constraints/macros.sdc
source constraints/issue_lane.ports.sdc

# Wakeup port budgets
# The wires between lanes 1 and 2 and between lanes 0 and 3 run round the execution partition and take 14% of
# 1.15 ns, so the loop adds up to the period only if the lane's wakeup inputs and outputs together leave more
# than 111.7% outside. Each side gets one point more than revision B's 60% and 50%.
set wake_inputs [get_ports wake_in_*]
set_input_delay {*}$outside -max [expr {0.61 * $core_period}] $wake_inputs
set wake_outputs [get_ports {wake_valid wake_tag}]
set_output_delay {*}$outside -max [expr {0.51 * $core_period}] $wake_outputs
