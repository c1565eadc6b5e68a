# Execution port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Register read inputs and reset
set budget_inputs [get_ports {rst_n rd_*}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

# Load data from the top's pins
set_input_delay {*}$outside -max [expr {0.70 * $core_period}] [get_ports ld_data]
set_input_delay {*}$outside -min 0 [get_ports ld_data]

# Writeback and result outputs
set budget_outputs [get_ports {wb_* res_word}]
set_output_delay {*}$outside -max [expr {0.85 * $core_period}] $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# Scan chain
set_input_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
