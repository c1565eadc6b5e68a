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

# Wakeup output budget
# The wires between lanes 1 and 2 and between lanes 0 and 3 run round the execution partition and take 14% of
# 1.15 ns, so the loop adds up to the period only if the lane's wakeup inputs and outputs together leave about
# 112% outside. The outputs take the two points beyond revision B's 60% and 50%, since a faster lane output also
# shortens the top's part of the loop.
set wake_outputs [get_ports {wake_valid wake_tag}]
set_output_delay {*}$outside -max [expr {0.52 * $core_period}] $wake_outputs
