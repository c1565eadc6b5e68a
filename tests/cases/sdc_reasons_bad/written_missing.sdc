# Written slice constraints at SS, cut down, without the bound on axi_rst_n
###############################################################################
# Created by write_sdc
###############################################################################
current_design issue_slice
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1250.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 35.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name axi_clk -period 2500.0000 [get_ports {axi_clk}]
set_clock_uncertainty -setup 35.0000 axi_clk
set_clock_uncertainty -hold 10.0000 axi_clk
set_propagated_clock [get_clocks {axi_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dispatch_buffer.bundle_fields[91]$_DFF_P_/CLK}] [get_ports {disp_uop[0]}]
set_input_delay 562.5000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dispatch_buffer.bundle_fields[91]$_DFF_P_/CLK}] [get_ports {disp_uop[0]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_axi_regs.r_data[15]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 500.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_axi_regs.r_data[15]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 1250.0000
set_false_path -hold\
    -from [list [get_ports {axi_rst_n}]\
           [get_ports {core_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 3.0000 [get_ports {s_axi_arready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
