# Floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

stage_banner "floorplan"
read_physical
read_libraries {slow fast}
read_verilog $build_dir/synth.v
link_design $level
set block [ord::get_db_block]

# Size the core
if {[llength $partitions] > 0} {
    lassign [top_core_size] core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Lay M6 tracks in phase with M4
# A partition flipped north to south keeps the pins of both layers on the top's tracks only when the two layers'
# tracks start equally far from the die's edge, 12 nm here, against 16 nm for M6 in the platform's tracks.
odb::dbTrackGrid_destroy [$block findTrackGrid [[$block getTech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Swap flops for scan flops
source $flow_dir/scan_swap.tcl

read_sdc $build_dir/synth.sdc
set_layout_defaults

# Place macros and partitions
if {[info exists regfile_master]} {
    place_lane_macros
}
if {[llength $partitions] > 0} {
    place_partitions
    report_top_channels
    check_facing_pins
}

# Cut rows around macros and add taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
if {[info exists pin_keepout]} {
    add_pin_keepouts
}

place_pin_groups

# Keep signal routing within the level's layers
set tech [$block getTech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

source $flow_dir/reports.tcl
report_utilization_figures floorplan
write_stage 1_floorplan

# Write the pins of a partition
# The exec places its pins across the channel from the lanes' as soon as these are fixed.
if {[llength $partitions] == 0} {
    write_abstract_lef $build_dir/$level.pins.lef
}
