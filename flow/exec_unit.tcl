# Execution partition settings

set macro_masters {}
set partitions {}

# Floorplan
# The outline stays fixed across netlists, since the top is planned around it.
# It holds the synthesis with four write-port copies, 2350 um2 of cells with scan flops, at 54%.
# It is wide and short, 83.16 x 56.43 um, so that the top reaches 1.8:1 between lanes that cannot get shorter.
set core_width 81.0
set core_height 54.27
set core_margin 1.08
set target_utilization 0.54
set utilization_tolerance 0.04
set min_routing_layer M2
set max_routing_layer M6

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set macro_halo_x 1.08
set macro_halo_y 0.54

# Pins
# A group takes a stretch of its edge, given in fractions from the south or west end.
# A group on the span facing sits across the channel from the lane that it names, whose pins come from the lane's
# abstract and the top's plan. Its buses meet the lane's ports of the same name from bit 0 up.
set facing_master issue_lane
set top_settings issue_slice
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_groups {
    u_lane1  left   facing {} {rd_valid[1:1] rd_dest_valid[1:1] rd_dest_tag[7:13] rd_src1_tag[7:13] rd_src2_tag[7:13]
                               rd_src1_data[64:127] rd_payload[46:91] rd_src2_data[64:127]
                               wb_valid[4:7] wb_tag[28:55] wb_data[256:511]}
    control  left   full   {0.46 0.54} {core_clk rst_n scan_*}
    u_lane0  left   facing {} {rd_valid[0:0] rd_dest_valid[0:0] rd_dest_tag[0:6] rd_src1_tag[0:6] rd_src2_tag[0:6]
                               rd_src1_data[0:63] rd_payload[0:45] rd_src2_data[0:63]
                               wb_valid[0:3] wb_tag[0:27] wb_data[0:255]}
    u_lane3  right  facing {} {rd_valid[3:3] rd_load[1:1] rd_dest_valid[3:3] rd_dest_tag[21:27] rd_src1_tag[21:27]
                               rd_src2_tag[21:27] rd_src1_data[192:255] rd_payload[138:183] rd_src2_data[192:255]
                               wb_valid[12:15] wb_tag[84:111] wb_data[768:1023]}
    u_lane2  right  facing {} {rd_valid[2:2] rd_load[0:0] rd_dest_valid[2:2] rd_dest_tag[14:20] rd_src1_tag[14:20]
                               rd_src2_tag[14:20] rd_src1_data[128:191] rd_payload[92:137] rd_src2_data[128:191]
                               wb_valid[8:11] wb_tag[56:83] wb_data[512:767]}
    result01 bottom full   {0.02 0.38} {res_word[0:163]}
    load     bottom full   {0.38 0.62} {ld_data*}
    result23 bottom full   {0.62 0.98} {res_word[164:327]}
}
set pin_group_order {}

# Scan
set scan_chains {
    exec core_clk scan_in scan_out
}
set sync_first_stage {stage1}
set scan_strip_height 5.4

# Power grid
# Straps every 5.4 um on M5 and every 10.8 um on M6, whose rows the pins keep off. With M5 at 10.8 um the port and
# hold buffers along the south edge dropped 7.8 mV, 1.1% of the supply at TT.
set grid_pin_layer M6
set grid_straps {
    M5 {width 0.216 spacing 2.484 pitch 5.4 offset 2.7}
    M6 {width 0.288 spacing 5.112 pitch 10.8 offset 2.7}
}
set grid_connects {
    {M1 M2} {}
    {M2 M5} {}
    {M5 M6} {}
}

# Supply pins
# The top lays M7 straps of each supply every 5.4 um, VDD at 1.08 um past a multiple of 5.4 um from its origin, and
# places the exec at x = 108.0 um, 20 pitches in. Pieces of 1.08 um every 5.4 um from 1.08 um, and the VSS pieces
# half a pitch over, fall under those straps.
set supply_pin_pitch 5.4
set supply_pin_first 1.08
set supply_pin_length 1.08

# Placement
set place_density 0.62
set max_slvt_share 0.35
set output_buffer BUFx2_ASAP7_75t_R

# Clock tree
# LVT buffers, as the flops are, estimated on M5 where the tree is routed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
# Register clock pins keep room under sign-off's 60 ps of slew at TT for what routing adds.
set clock_max_slew 45

# Timing repair
# Hold keeps 8 ps in hand, since flat timing at the top reads blocks 4 to 6 ps worse than alone.
set setup_margin 10
set hold_margin 8

# Routing
# Detailed routing starts only within the allowance of timing at global route.
set route_slack_allowance 10

# Final
# Each threshold's rows take fill of their own implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
