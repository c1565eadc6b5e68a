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

# Cut the supply pins into pieces
# A partition's pins are the pieces of its M6 straps that lie under the top's M7 straps. The top's drop analysis
# takes a partition's current in equal shares at the middle of each pin shape, so whole straps as pins would draw
# it through the one via nearest each strap's middle. The rest of each strap stays wire under the abstract's
# obstruction. The short straps that the macro grids leave between the macro rows stay whole pins, since they
# are the payload macro's nearest feed: without pins on them it dropped 1.13% on VSS (lane run 7), and cut into
# pieces 1.17% (lane revision B run 1).
if {[info exists supply_pin_pitch]} {
    set core [$block getCoreArea]
    set pitch [to_dbu $supply_pin_pitch]
    set half [to_dbu [expr {$supply_pin_length / 2.0}]]
    foreach net_name {VDD VSS} first [list $supply_pin_first [expr {$supply_pin_first + $supply_pin_pitch / 2.0}]] {
        set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
        set straps {}
        set shorts {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[[$box getTechLayer] getName] eq $grid_pin_layer && [$box getDX] > [$core dx] / 2} {
                    lappend straps $shape
                } else {
                    lappend shorts $shape
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach shape $shorts {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
        set pieces 0
        foreach strap $straps {
            lassign $strap layer x0 y0 x1 y1
            set centre [expr {[to_dbu $first] % $pitch}]
            for {set x $centre} {$x + $half <= $x1} {incr x $pitch} {
                if {$x - $half < $x0} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
                $bpin setPlacementStatus FIRM
                incr pieces
            }
        }
        puts [format "Supply pins: %s %d pieces on %d straps of %s, and %d short straps whole" $net_name $pieces \
            [llength $straps] $grid_pin_layer [llength $shorts]]
        if {$pieces == 0} {
            error "$net_name has no supply pin pieces on $grid_pin_layer"
        }
    }
}

# Check grid connections
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 2_pdn
