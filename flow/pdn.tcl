# Power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]

stage_banner "power grid"
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -extend_to_core_ring
}
foreach {layers cut_pitch} $grid_connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers $layers
    } else {
        add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
    }
}

# Add macro grids
if {[llength $macro_masters] > 0} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
        -halo [list $macro_halo_x $macro_halo_y]
    foreach {layer strap} $macro_grid_straps {
        add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] \
            -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
            -offset [dict get $strap offset]
    }
    foreach {layers cut_pitch} $macro_grid_connects {
        add_pdn_connect -grid macros -layers $layers
    }
}

# Join partition pins
if {[llength $partitions] > 0} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
    foreach {layers cut_pitch} $partition_grid_connects {
        add_pdn_connect -grid partitions -layers $layers -cut_pitch $cut_pitch
    }
}

pdngen

# Check grid connections
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 2_pdn
