# Slice port budgets, without the reason of the hold false path on core_rst_n

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Dispatch in and credits out
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports disp_uop]
set_input_delay {*}$core_outside -min 0 [get_ports disp_uop]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports disp_credit]
set_output_delay {*}$core_outside -min 0 [get_ports disp_credit]

# Result bus
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports res_bus]
set_output_delay {*}$core_outside -min 0 [get_ports res_bus]

# Load announcement and return
set load_inputs [get_ports {ld_wake ld_data}]
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs

# AXI4-Lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Core reset
# Bound core_rst_n to one core_clk period from pin to synchronizer, since it arrives in any phase
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# AXI reset
# Bound axi_rst_n to one axi_clk period from pin to synchronizer, since it arrives in any phase
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
# Drop hold on axi_rst_n, whose two-flop synchronizer resolves a change at any time
set_false_path -hold -from [get_ports axi_rst_n]

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AXI scan chain
set_input_delay {*}$axi_outside -max [expr {0.20 * $axi_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$axi_outside -max [expr {0.20 * $axi_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[6]}]
