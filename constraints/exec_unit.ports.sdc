# Execution port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Register read data and reset
set budget_inputs [get_ports {rst_n rd_src1_data rd_src2_data rd_payload}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

# Register read tags and valids, launched by the lanes' RD registers
set budget_inputs [get_ports {rd_valid rd_load rd_dest_valid rd_dest_tag rd_src1_tag rd_src2_tag}]
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

# Load data from the top's pins
set_input_delay {*}$outside -max [expr {0.70 * $core_period}] [get_ports ld_data]
set_input_delay {*}$outside -min 0 [get_ports ld_data]

# Writeback and result outputs
set budget_outputs [get_ports {wb_* res_word}]
set_output_delay {*}$outside -max [expr {0.75 * $core_period}] $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# Scan chain
set_input_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
