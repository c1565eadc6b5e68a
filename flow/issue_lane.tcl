# Lane settings

set macro_masters {fakeregfile_128x64 fakeregfile_32x46}
set partitions {}

# Floorplan
# The outline stays fixed across netlists, since the top is planned around it.
# It holds the synthesis with a 28-entry queue, 1450 um2 of cells with scan flops and 2350 um2 of macros, at 56%.
# The two rows of macros fix the height, so the lane grows in width alone.
set core_width 95.04
set core_height 72.36
set core_margin 1.08
set target_utilization 0.56
set utilization_tolerance 0.04
set min_routing_layer M2
set max_routing_layer M6

# Register-file macros
# Rows between facing macros need 14 um after the halos to get taps.
set regfile_master fakeregfile_128x64
set pin_edge right
set payload_master fakeregfile_32x46
set regfile_channel 16.2
# Pairs of columns stand back to back with a gap, since macros a site apart break the spacing of their M1 to M3
# obstructions.
set regfile_pair_gap 0.27
set macro_halo_x 1.08
set macro_halo_y 0.54
set pin_keepout 2.16
set pin_keepout_density 30

# Taps every 20 um keep each cell within the 30 um rule with room for legalizing.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Pins
# A group takes a stretch of its edge, given in fractions from the south or west end.
# The south end faces the exec across the channel at the top, in every orientation there, so the write and read
# ports take its first 23 um, with the wakeup pins just past the exec's corner and the rest facing the top's logic.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_groups {
    exec     right full {0.004 0.310} {wb_valid* wb_tag* wb_data* rd_valid rd_load rd_dest_valid rd_dest_tag*
                                       rd_src1_tag* rd_src2_tag* rd_src1_data* rd_payload* rd_src2_data*}
    wake     right full {0.320 0.370} {wake_* core_clk}
    dispatch right full {0.380 0.990} {disp_* crd_valid cfg_policy ld_resv_* evt_issue rst_n scan_*}
}
# The exec's pins face these one for one, so the 486 of them spread over M4 and M6 alike.
set pin_group_order {exec spread}

# Scan
set scan_chains {
    lane core_clk scan_in scan_out
}
set sync_first_stage {stage1}
set scan_strip_height 5.4

# Power grid
# Straps every 5.4 um on M5 and M6, whose rows the pins keep off. With M5 at 10.8 um the rows along the top edge and
# in the channels between macros dropped 11 mV, 1.6% of the supply at TT.
# M6 at 5.4 um puts at least two straps of each supply over every macro's grid wherever the macro stands. At 10.8 um
# the payload had one VSS strap, which carried all its 7.1 mA through five via stacks and 2.7 um of M6 to the
# nearest pin pieces, and it dropped 7.9 mV (1.13%).
# M3 stays free for pin access, since the rails reach the M5 straps directly.
set grid_pin_layer M6
set grid_straps {
    M5 {width 0.216 spacing 2.484 pitch 5.4 offset 2.7}
    M6 {width 0.288 spacing 2.412 pitch 5.4 offset 2.7}
}
set grid_connects {
    {M1 M2} {}
    {M2 M5} {}
    {M5 M6} {}
}
# Straps of 0.216 um every 1.08 um on M5 cross each macro, so that five of each supply reach every M6 strap of that
# supply over it. Two of 0.12 um every 2.16 um left the payload 17 mV down on VSS.
set macro_grid_straps {
    M5 {width 0.216 spacing 0.324 pitch 1.08 offset 0.27}
}
set macro_grid_connects {
    {M4 M5} {}
    {M5 M6} {}
}

# Supply pins
# The top lays M7 straps of each supply every 5.4 um, VDD at 1.08 um past a multiple of 5.4 um from its origin, and
# places the lanes at x = 1.08 and 200.88 um, 37 pitches apart. Pieces of 1.08 um at the lane's middle and every
# 5.4 um from it, and the VSS pieces half a pitch over, fall under those straps in either orientation.
set supply_pin_pitch 5.4
set supply_pin_first 48.6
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
# The register files and the payload sample 50 ps ahead of the flops, which gives their 50 ps hold time room.
set macro_clock_lead 50
set macro_clock_buffer BUFx12f_ASAP7_75t_L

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
