# Top settings with faults

set min_routing_layer M2
set max_routing_layer M8
set target_utilization 0.86
set utilization_tolerance 0.05

# Exec channel wider than the 10 um limit
set lane_orients {R0 MX MY R180}
set lane_channel 9.72
set exec_channel 12.42

# Dispatch pins on the west edge
set pin_groups {
    control   left   lane_channel {0.00 0.50} {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_*}
    dispatch  left   lane_channel {0.50 1.00} {disp_*}
    result01  bottom centre       {0.02 0.40} {res_bus[0:163]}
    load      bottom centre       {0.40 0.60} {ld_*}
    result23  bottom centre       {0.60 0.98} {res_bus[164:327]}
}

# Both clocks on one chain
set scan_chains {
    core core_clk scan_in[5] scan_out[5]
}
set sync_first_stage {stage1}
