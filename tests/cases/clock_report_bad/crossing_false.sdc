# Top constraints with the crossing from axi_clk to core_clk cut, which the report must refuse to read as met
source constraints/issue_slice.func.sdc
set_false_path -from [get_clocks axi_clk] -to [get_clocks core_clk]
