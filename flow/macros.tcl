# Macro and partition placement

proc find_instances {master_pattern {name_pattern .*}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$master_pattern\$" [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Find the lowest pin centre
proc pin_offset {master layer_name} {
    set lowest ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$lowest eq "" || $centre < $lowest} {
                    set lowest $centre
                }
            }
        }
    }
    if {$lowest eq ""} {
        error "[$master getName] has no signal pin on $layer_name"
    }
    return $lowest
}

# Snap to rows and tracks
proc aligned_y {wanted master orient layer_name direction} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
    set row [lindex [$block getRows] 0]
    set row_origin [lindex [$row getOrigin] 1]
    set row_step [[$row getSite] getHeight]
    set offset [pin_offset $master $layer_name]
    if {$orient in {MX R180}} {
        set offset [expr {[$master getHeight] - $offset}]
    }
    set start [expr {$row_origin + ($wanted - $row_origin) / $row_step * $row_step}]
    if {$direction eq "up" && $start < $wanted} {
        incr start $row_step
    }
    set sign [expr {$direction eq "up" ? 1 : -1}]
    for {set step 0} {$step < $track_step} {incr step} {
        set y [expr {$start + $sign * $step * $row_step}]
        if {($y + $offset - $track_origin) % $track_step == 0} {
            return $y
        }
    }
    error "no position for [$master getName] $orient puts its $layer_name pins on tracks"
}

# Snap to sites
proc site_x {wanted direction} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set origin [lindex [$row getOrigin] 0]
    set step [[$row getSite] getWidth]
    set x [expr {$origin + ($wanted - $origin) / $step * $step}]
    if {$direction eq "up" && $x < $wanted} {
        incr x $step
    }
    return $x
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-4s at %.3f %.3f" [$inst getName] $orient [to_microns $x] [to_microns $y]]
}

# Place register files
proc place_lane_macros {} {
    global regfile_master payload_master regfile_channel regfile_pair_gap pin_edge
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set regfiles [find_instances $regfile_master {copy_r\d+_w\d+}]
    if {[llength $regfiles] != 8} {
        error "expected 8 register files named copy_r*_w*, found [llength $regfiles]"
    }
    set payload [find_instances $payload_master u_payload]
    if {[llength $payload] != 1} {
        error "expected one payload macro named u_payload, found [llength $payload]"
    }
    set master [[lindex $regfiles 0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set channel [to_dbu $regfile_channel]

    # Face pins to the channel
    if {$pin_edge eq "right"} {
        set outer_x [$core xMin]
        set toward 1
        set outer_orient MY
        set inner_orient R0
    } else {
        set outer_x [$core xMax]
        set toward -1
        set outer_orient R0
        set inner_orient MY
    }
    set north_y [aligned_y [expr {[$core yMax] - $height}] $master R0 M4 down]
    set south_y [aligned_y [$core yMin] $master R0 M4 up]
    set pair_width [expr {2 * $width + $channel + [to_dbu $regfile_pair_gap]}]

    puts "Register files: two rows, channels of $regfile_channel um"
    foreach inst $regfiles {
        regexp {copy_r(\d+)_w(\d+)} [$inst getName] -> port copy
        set side [expr {$copy % 2}]
        set y [expr {$copy / 2 == 0 ? $north_y : $south_y}]
        set distance [expr {$port * $pair_width + $side * ($width + $channel)}]
        if {$toward > 0} {
            set x [site_x [expr {$outer_x + $distance}] up]
        } else {
            set x [site_x [expr {$outer_x - $distance - $width}] down]
        }
        place_fixed $inst $x $y [expr {$side == 0 ? $outer_orient : $inner_orient}]
    }

    # Place the payload
    set payload [lindex $payload 0]
    set payload_master_db [$payload getMaster]
    set distance [expr {2 * $pair_width}]
    if {$toward > 0} {
        set x [site_x [expr {$outer_x + $distance}] up]
    } else {
        set x [site_x [expr {$outer_x - $distance - [$payload_master_db getWidth]}] down]
    }
    set y [aligned_y $north_y $payload_master_db R0 M4 up]
    place_fixed $payload $x $y $outer_orient
}

# Add keep-outs at macro pins
# They start past the end caps, which check_placement refuses under a blockage.
proc add_pin_keepouts {} {
    global pin_keepout pin_keepout_density macro_masters macro_halo_x tap_master
    set halo [to_dbu $macro_halo_x]
    set cap [[[ord::get_db] findMaster $tap_master] getWidth]
    set depth [to_dbu $pin_keepout]
    set count 0
    foreach master $macro_masters {
        foreach inst [find_instances $master] {
            set box [$inst getBBox]
            if {[$inst getOrient] in {R0 MX}} {
                set x1 [expr {[site_x [expr {[$box xMin] - $halo}] down] - $cap}]
                set x0 [expr {$x1 - $depth}]
            } else {
                set x0 [expr {[site_x [expr {[$box xMax] + $halo}] up] + $cap}]
                set x1 [expr {$x0 + $depth}]
            }
            create_blockage -region [list [to_microns $x0] [to_microns [$box yMin]] \
                [to_microns $x1] [to_microns [$box yMax]]] -max_density $pin_keepout_density
            incr count
        }
    }
    puts "Keep-outs: $count strips of $pin_keepout um at $pin_keepout_density% in front of macro pins"
}

# Find the row site
proc row_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::site_name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $::site_name"
}

# Find the layers of a master's pins
proc pin_layers {master direction} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction \
                    && [$layer getName] ni $layers} {
                    lappend layers [$layer getName]
                }
            }
        }
    }
    return $layers
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

# Test whether a position puts a partition's pins on the top's tracks
# Every level lays the same tracks from its die's origin. An upright partition then needs a position on each
# layer's pitch, and one flipped north to south a position that maps the phase of its pins back onto itself.
proc on_top_tracks {y orient height layers} {
    foreach {pitch phase} $layers {
        if {$orient in {R0 MY}} {
            set shift $y
        } else {
            set shift [expr {$y + $height - 2 * $phase}]
        }
        if {$shift % $pitch != 0} {
            return 0
        }
    }
    return 1
}

# Find the nearest position on the top's tracks
# Partitions need not stand on the top's rows, so every position on the manufacturing grid is tried.
proc track_position {wanted direction orient height layers origin} {
    set step [[[ord::get_db] getTech] getManufacturingGrid]
    set reach 1
    foreach {pitch phase} $layers {
        set reach [lcm $reach $pitch]
    }
    set base [expr {$wanted / $step * $step}]
    set best ""
    for {set y [expr {$base - $reach}]} {$y <= $base + $reach} {incr y $step} {
        if {$y < $origin || ($direction eq "up" && $y < $wanted) || ($direction eq "down" && $y > $wanted)} {
            continue
        }
        if {[on_top_tracks $y $orient $height $layers] && ($best eq "" || abs($y - $wanted) < abs($best - $wanted))} {
            set best $y
        }
    }
    if {$best eq ""} {
        error "no position near [to_microns $wanted] um puts the pins of a $orient partition on tracks"
    }
    return $best
}

# Plan the partitions of the top
# Lanes stand at the west and east edges, the exec between them, and north lanes above south ones across the lane
# channel. The exec sits halfway up the lane channel, so it faces both lanes of a side alike. Positions are in
# database units. They put the partitions' pins on partition_pin_layers onto the top's tracks, and the exec's pins
# on its north and south edges too. The settings come from the namespace given, so that the exec can plan the top
# it will stand in.
proc partition_plan {settings lane exec_width exec_height} {
    set orients [set ${settings}::lane_orients]
    set pin_layers [set ${settings}::partition_pin_layers]
    set origin [to_dbu [set ${settings}::core_margin]]
    set lane_gap [to_dbu [set ${settings}::lane_channel]]
    set exec_gap [to_dbu [set ${settings}::exec_channel]]
    set tech [[ord::get_db] getTech]
    set site [row_site]
    set row [$site getHeight]
    set site_width [$site getWidth]
    set lane_width [$lane getWidth]
    set lane_height [$lane getHeight]
    set lane_layers {}
    set exec_layers {}
    foreach layer_name $pin_layers {
        set pitch [[$tech findLayer $layer_name] getPitch]
        lappend lane_layers $pitch [expr {[pin_offset $lane $layer_name] % $pitch}]
        lappend exec_layers $pitch 0
    }

    # Stack the lanes across the lane channel
    set south_orient [lindex [lmap orient $orients {expr {$orient in {MX R180} ? $orient : [continue]}}] 0]
    set north_orient [lindex [lmap orient $orients {expr {$orient in {R0 MY} ? $orient : [continue]}}] 0]
    set south_y [track_position $origin up $south_orient $lane_height $lane_layers $origin]
    set north_y [track_position [expr {$south_y + $lane_height + $lane_gap}] up $north_orient $lane_height \
        $lane_layers $origin]

    # Put the exec between the lane columns
    # The exec's own session has no master of it, and needs only the heights.
    set x_step $site_width
    set exec [[ord::get_db] findMaster exec_unit]
    foreach layer_name [expr {$exec eq "NULL" ? {} : [pin_layers $exec VERTICAL]}] {
        set x_step [lcm $x_step [[$tech findLayer $layer_name] getPitch]]
    }
    set west_edge [expr {$origin + $lane_width}]
    set exec_x [expr {($west_edge + $exec_gap) / $x_step * $x_step}]
    set east_x [expr {$origin + int(ceil(double($exec_x + $exec_width + $exec_gap - $origin) / $site_width)) * $site_width}]
    set middle [expr {($south_y + $lane_height + $north_y) / 2}]
    set exec_y [track_position [expr {$middle - $exec_height / 2}] nearest R0 $exec_height $exec_layers $origin]

    set plan [dict create \
        core_width [expr {$east_x + $lane_width - $origin}] \
        core_height [expr {int(ceil(double($north_y + $lane_height - $origin) / $row)) * $row}] \
        u_exec [list $exec_x $exec_y R0]]
    foreach orient $orients index {0 1 2 3} {
        set x [expr {$orient in {R0 MX} ? $origin : $east_x}]
        set y [expr {$orient in {R0 MY} ? $north_y : $south_y}]
        dict set plan u_lane$index [list $x $y $orient]
    }
    return $plan
}

proc top_plan {} {
    set db [ord::get_db]
    set exec [$db findMaster exec_unit]
    return [partition_plan :: [$db findMaster issue_lane] [$exec getWidth] [$exec getHeight]]
}

# Place partitions
proc place_partitions {} {
    set plan [top_plan]
    set lanes [find_instances issue_lane {u_lane\d+$}]
    set execs [find_instances exec_unit {u_exec$}]
    if {[llength $lanes] != 4 || [llength $execs] != 1} {
        error "expected u_lane0..3 and u_exec, found [llength $lanes] lanes and [llength $execs] exec"
    }
    puts "Partitions"
    foreach inst [concat $lanes $execs] {
        lassign [dict get $plan [$inst getName]] x y orient
        place_fixed $inst $x $y $orient
    }
}

# Size the top core
proc top_core_size {} {
    set plan [top_plan]
    return [list [to_microns [dict get $plan core_width]] [to_microns [dict get $plan core_height]]]
}

proc partition_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no partition $name"
    }
    return [$inst getBBox]
}

# Find top edge spans
proc top_span {span} {
    switch $span {
        lane_channel {
            return [list [to_microns [[partition_box u_lane1] yMax]] [to_microns [[partition_box u_lane0] yMin]]]
        }
        centre {
            return [list [to_microns [[partition_box u_lane0] xMax]] [to_microns [[partition_box u_lane2] xMin]]]
        }
    }
    error "unknown span $span"
}

# Measure channels and regions
proc top_layout_figures {} {
    set lane0 [partition_box u_lane0]
    set lane1 [partition_box u_lane1]
    set lane2 [partition_box u_lane2]
    set lane3 [partition_box u_lane3]
    set exec [partition_box u_exec]
    set core [[ord::get_db_block] getCoreArea]
    set gaps [dict create \
        lane0_lane1 [to_microns [expr {[$lane0 yMin] - [$lane1 yMax]}]] \
        lane2_lane3 [to_microns [expr {[$lane2 yMin] - [$lane3 yMax]}]] \
        lane0_exec [to_microns [expr {[$exec xMin] - [$lane0 xMax]}]] \
        lane1_exec [to_microns [expr {[$exec xMin] - [$lane1 xMax]}]] \
        exec_lane2 [to_microns [expr {[$lane2 xMin] - [$exec xMax]}]] \
        exec_lane3 [to_microns [expr {[$lane3 xMin] - [$exec xMax]}]]]
    set left [expr {max([$lane0 xMax], [$lane1 xMax])}]
    set right [expr {min([$lane2 xMin], [$lane3 xMin])}]
    set regions [dict create \
        north [list $left [$exec yMax] $right [$core yMax]] \
        south [list $left [$core yMin] $right [$exec yMin]]]
    return [list $gaps $regions]
}

# Check pins that face across the channels
# Every net between the exec and a lane should run straight across, its two pins at one height within a track.
proc check_facing_pins {} {
    global max_facing_offset
    set block [ord::get_db_block]
    set count 0
    set worst 0
    set off {}
    foreach net [$block getNets] {
        set exec_pins {}
        set lane_pins {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {$name eq "u_exec"} {
                lappend exec_pins $iterm
            } elseif {[regexp {^u_lane\d+$} $name]} {
                lappend lane_pins $iterm
            }
        }
        if {[llength $exec_pins] != 1 || [llength $lane_pins] != 1} {
            continue
        }
        incr count
        set offset [expr {abs([[[lindex $exec_pins 0] getBBox] yCenter] - [[[lindex $lane_pins 0] getBBox] yCenter])}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > [to_dbu $max_facing_offset]} {
            lappend off [$net getName]
        }
    }
    puts [format "Facing pins: %d nets between the exec and a lane, at most %.3f um off straight" $count [to_microns $worst]]
    if {$count == 0 || [llength $off] > 0} {
        error "[llength $off] of $count nets between the exec and a lane run more than $max_facing_offset um off straight: [lrange $off 0 4]"
    }
}

proc report_top_channels {} {
    lassign [top_layout_figures] gaps regions
    puts "Channels between facing partitions"
    dict for {pair gap} $gaps {
        puts [format "  %-12s %.2f um" $pair $gap]
    }
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        puts [format "  %-5s region %.1f x %.1f um" $name [to_microns [expr {$x1 - $x0}]] [to_microns [expr {$y1 - $y0}]]]
    }
}
