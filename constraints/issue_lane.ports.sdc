# Lane port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Dispatch, wakeup and load reservation inputs
set budget_inputs [get_ports {rst_n cfg_policy disp_* ld_resv_* wake_in_*}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

# Writeback inputs straight across the channel from the execution partition
set budget_inputs [get_ports {wb_*}]
set_input_delay {*}$outside -max [expr {0.35 * $core_period}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

# Wakeup, credit and event outputs
set budget_outputs [get_ports {wake_valid wake_tag crd_valid evt_issue}]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# Register read data from the macros
set budget_outputs [get_ports {rd_src1_data rd_src2_data rd_payload}]
set_output_delay {*}$outside -max [expr {0.55 * $core_period}] $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# Register read tags and valids, straight from RD registers
set budget_outputs [get_ports {rd_valid rd_load rd_dest_valid rd_dest_tag rd_src1_tag rd_src2_tag}]
set_output_delay {*}$outside -max [expr {0.80 * $core_period}] $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# Scan chain
set_input_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
