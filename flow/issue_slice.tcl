# Top settings

set macro_masters {}
set partitions {issue_lane exec_unit}

# Floorplan
# The plan stacks the lanes across the lane channel and centres the exec on it, so the outline follows from the
# partitions. With the exec wide and short it comes to 299.16 x 159.84 um, 1.87:1. A lane channel of 7.56 um still
# holds the 125 west pins on M4 and M6 at every second track.
set lane_orients {R0 MX MY R180}
set lane_channel 7.56
set exec_channel 9.72
set max_channel 10.0
# Partitions keep their M4 and M6 pins on the top's tracks, which every level lays 12 nm from its die's edge.
# Each partition then stands on a multiple of 192 nm, the two pitches' common multiple, in either orientation.
# A pin whose partner's track is taken by a strap moves to the nearest free track, so a net may jog by a track in
# the channel, and the floorplan stops at 0.1 um.
set partition_pin_layers {M4 M6}
set max_facing_offset 0.1
# Rows stay in the channels: registers and buffers beside the partitions' pins spare the channels' vertical
# tracks, which overflowed by some 12,000 when the top's cells were held to the regions north and south.
set core_margin 1.08
# The partitions fix the core, so the target is the share that they, the taps and the top's cells fill.
set target_utilization 0.75
set utilization_tolerance 0.05
set min_routing_layer M2
set max_routing_layer M7

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set macro_halo_x 1.08
set macro_halo_y 0.54

# Pins
# A group takes a stretch of its edge, given in fractions from the south or west end.
# West pins sit in the channel between lanes 0 and 1, the others over the centre column.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups {
    control   left   lane_channel {0.00 1.00} {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_*}
    dispatch  top    centre       {0.05 0.95} {disp_*}
    result01  bottom centre       {0.02 0.40} {res_bus[0:163]}
    load      bottom centre       {0.40 0.60} {ld_*}
    result23  bottom centre       {0.60 0.98} {res_bus[164:327]}
}
set pin_group_order {}

# Scan
# Chains 0 to 4 pass through the partitions in RTL.
set scan_chains {
    core core_clk scan_in[5] scan_out[5]
    axi  axi_clk  scan_in[6] scan_out[6]
}
set sync_first_stage {stage1}
set scan_strip_height 5.4

# Power grid
# No M5 or M6 straps, which would block the partitions' pins: the rails join M7 straps directly. The M8 and M9 mesh
# carries no signals, so it is dense. The drop analysis takes a partition's current at the middle of each of its
# pin pieces, so every piece must have an M7 strap right over it: each supply has an M7 strap every 5.4 um, VDD at
# 1.08 um past a multiple of 5.4 um, which is where the partitions put their pieces. M8 every 5.4 um keeps each
# M7 run to an M8 strap under 2.7 um. With M7 and M8 every 10.8 um and whole straps as the lanes' pins the lanes
# dropped 9%, with pieces and M7 every 5.4 um 2.2%, and with M8 every 5.4 um as well 0.5% (the exec 1.0%, still
# with whole straps), against the 2% share (runs/top-power-grid.rst).
set grid_pin_layer M9
set grid_straps {
    M7 {width 0.288 spacing 2.412 pitch 5.4 offset 2.7}
    M8 {width 1.6 spacing 1.1 pitch 5.4 offset 2.7}
    M9 {width 1.6 spacing 9.2 pitch 21.6 offset 5.4}
}
# Default via arrays break cut spacing on V6 and from M8 to M9.
set grid_connects {
    {M1 M2} {}
    {M2 M7} {0.078 0.078}
    {M7 M8} {}
    {M8 M9} 0.114
}
set partition_grid_connects {
    {M6 M7} {0.34 0.08}
}

# Placement
set place_density 0.62
set max_slvt_share 0.35
set output_buffer {}
