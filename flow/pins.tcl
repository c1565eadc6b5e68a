# Pin placement

# Match port patterns
# A pattern is a glob, or a bus with a bit range such as wb_data[0:127].
proc port_matches {pattern name} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
        return [expr {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus && $bit >= $low && $bit <= $high}]
    }
    return [string match $pattern $name]
}

proc bit_of {name} {
    return [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
}

# List ports in pattern order, bits ascending
proc port_names_matching {patterns} {
    set names {}
    set ports [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    foreach pattern $patterns {
        set matched [lmap name $ports {expr {[port_matches $pattern $name] && $name ni $names ? $name : [continue]}}]
        set keyed [lmap name $matched {list [regsub {\[\d+\]$} $name {}] [bit_of $name] $name}]
        foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
            lappend names [lindex $item 2]
        }
    }
    return $names
}

# Find edge spans
proc edge_span {edge span} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {$span eq "full"} {
        if {$edge in {left right}} {
            return [list [to_microns [$die yMin]] [to_microns [$die yMax]]]
        }
        return [list [to_microns [$die xMin]] [to_microns [$die xMax]]]
    }
    return [top_span $span]
}

# Find strap rows
# Pins come before the grid, so they keep off the rows that its settings give. pdngen lays a pair of straps from
# the core's lower edge at the offset, every pitch, the second one a width and a spacing above the first.
proc strap_rows {layer_name} {
    global grid_straps
    set core [[ord::get_db_block] getCoreArea]
    set rows {}
    foreach {layer strap} $grid_straps {
        if {$layer ne $layer_name} {
            continue
        }
        set half [to_dbu [expr {[dict get $strap width] / 2.0}]]
        set pair [to_dbu [expr {[dict get $strap width] + [dict get $strap spacing]}]]
        set pitch [to_dbu [dict get $strap pitch]]
        for {set y [expr {[$core yMin] + [to_dbu [dict get $strap offset]]}]} {$y < [$core yMax]} {incr y $pitch} {
            lappend rows [list $y $half] [list [expr {$y + $pair}] $half]
        }
    }
    return $rows
}

# Test whether a track is free
# A track within a pitch of a strap's edge is taken, since a pin there could not leave on its own layer.
proc track_free {edge layer_name y} {
    global taken_tracks
    if {[dict exists $taken_tracks $edge,$layer_name,$y]} {
        return 0
    }
    set block [ord::get_db_block]
    set pitch [[[$block getTech] findLayer $layer_name] getPitch]
    foreach strap [strap_rows $layer_name] {
        lassign $strap centre half
        if {abs($y - $centre) < $half + $pitch} {
            return 0
        }
    }
    return 1
}

# List free tracks of an edge stretch
proc free_tracks {edge layers low high} {
    set block [ord::get_db_block]
    set tracks {}
    foreach layer_name $layers {
        set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
        lassign [$grid getGridPatternY 0] origin count step
        set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
        for {set y [expr {$origin + $first * $step}]} {$y <= $high} {incr y $step} {
            if {[track_free $edge $layer_name $y]} {
                lappend tracks [list $y $layer_name]
            }
        }
    }
    return [lsort -integer -index 0 $tracks]
}

set taken_tracks [dict create]
set fixed_pins [dict create]

# Place one pin on a track of a side edge
# The pin is as long as the layer's least area needs, in whole pairs of database units, and ends at the die's edge.
proc place_on_track {name edge layer_name y} {
    global taken_tracks fixed_pins
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[$block getTech] findLayer $layer_name]
    set width [$layer getWidth]
    set length [expr {2 * int(ceil(double([$layer getArea]) / $width / 2))}]
    set x [expr {$edge eq "left" ? [$die xMin] + $length / 2 : [$die xMax] - $length / 2}]
    place_pin -pin_name $name -layer $layer_name -location [list [to_microns $x] [to_microns $y]] \
        -pin_size [list [to_microns $length] [to_microns $width]]
    dict set taken_tracks $edge,$layer_name,$y 1
    dict set fixed_pins $name [list $layer_name $y]
}

# Spread a group over the free tracks of its stretch
# Pins go in order from the stretch's low end onto every few tracks of both layers together, so both layers carry
# the group and each stays under two thirds full.
proc place_spread_group {group edge begin end names} {
    global pin_layers_horizontal
    if {$edge ni {left right}} {
        error "pin group $group: spread pins need a side edge, not $edge"
    }
    set tracks [free_tracks $edge $pin_layers_horizontal [to_dbu $begin] [to_dbu $end]]
    if {[llength $tracks] < [llength $names]} {
        error "pin group $group: [llength $names] pins and only [llength $tracks] free tracks from $begin to $end um"
    }
    set share [expr {double([llength $tracks]) / [llength $names]}]
    set index 0
    foreach name $names {
        lassign [lindex $tracks [expr {int(($index + 0.5) * $share)}]] y layer_name
        place_on_track $name $edge $layer_name $y
        incr index
    }
    puts [format "  %-10s %4d pins on %s from %.2f to %.2f um, spread over %d free tracks of %s" \
        $group [llength $names] $edge $begin $end [llength $tracks] [join $pin_layers_horizontal " and "]]
}

# Find a facing partition's pin
proc facing_pin {master base bit} {
    set mterm [$master findMTerm $base]
    if {$mterm eq "NULL"} {
        set mterm [$master findMTerm "$base\[$bit\]"]
    }
    if {$mterm eq "NULL"} {
        error "[$master getName] has no pin $base\[$bit\] to face"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                return [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    error "[$master getName] pin [$mterm getName] has no shape"
}

# Find the free track nearest a facing pin
# Its own layer's nearest track comes first. Held by a strap or a pin, the nearest free track of either layer
# within a micron takes its place.
proc facing_track {edge layer_name wanted} {
    global pin_layers_horizontal
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    lassign [$grid getGridPatternY 0] origin count step
    set y [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
    if {[track_free $edge $layer_name $y]} {
        return [list $y $layer_name]
    }
    set reach [to_dbu 1.0]
    set best ""
    foreach track [free_tracks $edge $pin_layers_horizontal [expr {$wanted - $reach}] [expr {$wanted + $reach}]] {
        if {$best eq "" || abs([lindex $track 0] - $wanted) < abs([lindex $best 0] - $wanted)} {
            set best $track
        }
    }
    if {$best eq ""} {
        error "no free track within a micron of [to_microns $wanted] um"
    }
    return $best
}

# Place pins across the channel from a facing partition
# The group's name is the facing instance in the top, whose position comes from the top's plan, and each bus of
# the group meets that instance's port of the same name from bit 0 up, as the top connects them.
proc place_facing_group {group edge names} {
    global facing_master top_settings
    set block [ord::get_db_block]
    set lane [[ord::get_db] findMaster $facing_master]
    if {$lane eq "NULL"} {
        error "pin group $group: no abstract of $facing_master to face"
    }
    set die [$block getDieArea]
    set plan [partition_plan [read_settings $top_settings] $lane [$die dx] [$die dy]]
    if {![dict exists $plan $group]} {
        error "pin group $group names no partition of the top"
    }
    lassign [dict get $plan $group] lane_x lane_y orient
    lassign [dict get $plan u_exec] exec_x exec_y
    set side [expr {$lane_x < $exec_x ? "left" : "right"}]
    if {$side ne $edge} {
        error "pin group $group: $group stands on the $side of the exec, not on the $edge"
    }

    set bits [dict create]
    set off 0
    set worst 0
    foreach name $names {
        set base [regsub {\[\d+\]$} $name {}]
        dict incr bits $base
        lassign [facing_pin $lane $base [expr {[dict get $bits $base] - 1}]] layer_name local_y
        if {$orient in {R0 MY}} {
            set wanted [expr {$lane_y + $local_y - $exec_y}]
        } else {
            set wanted [expr {$lane_y + [$lane getHeight] - $local_y - $exec_y}]
        }
        if {$wanted < [$die yMin] || $wanted > [$die yMax]} {
            error "pin group $group: the pin facing $name stands [to_microns $wanted] um up the edge, off the exec"
        }
        lassign [facing_track $edge $layer_name $wanted] y track_layer
        place_on_track $name $edge $track_layer $y
        set distance [expr {abs($y - $wanted)}]
        set worst [expr {max($worst, $distance)}]
        if {$track_layer ne $layer_name || $distance > [[[$block getTech] findLayer $layer_name] getPitch] / 2} {
            incr off
        }
    }
    puts [format "  %-10s %4d pins on %s facing %s %s at %.2f um, %d moved to another track, at most %.3f um off" \
        $group [llength $names] $edge $facing_master $orient [to_microns $lane_y] $off [to_microns $worst]]
}

# Check pins placed one by one
proc check_fixed_pins {} {
    global fixed_pins
    set moved {}
    dict for {name track} $fixed_pins {
        lassign $track layer_name y
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yCenter] != $y} {
            lappend moved "$name to [to_microns [$box yCenter]]"
        }
    }
    if {[llength $moved] > 0} {
        error "[llength $moved] pins left their tracks: [lrange $moved 0 4]"
    }
}

# Place pin groups
# A group on a span named facing is placed across the channel from that partition, and one ordered as spread
# goes over every few free tracks of its stretch. place_pins then places the other groups around them.
proc place_pin_groups {} {
    global pin_groups pin_group_order pin_layers_horizontal pin_layers_vertical
    set assigned {}
    puts "Pin groups"
    foreach {group edge span fractions patterns} $pin_groups {
        set names {}
        foreach name [port_names_matching $patterns] {
            if {[dict exists $assigned $name]} {
                continue
            }
            dict set assigned $name $group
            lappend names $name
        }
        if {[llength $names] == 0} {
            error "pin group $group matches no port"
        }
        if {$span eq "facing"} {
            place_facing_group $group $edge $names
            continue
        }
        lassign [edge_span $edge $span] low high
        lassign $fractions from to
        set begin [expr {$low + $from * ($high - $low)}]
        set end [expr {$low + $to * ($high - $low)}]
        set order [expr {[dict exists $pin_group_order $group] ? [dict get $pin_group_order $group] : ""}]
        if {$order eq "spread"} {
            place_spread_group $group $edge $begin $end $names
            continue
        }
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
        if {$order ne ""} {
            if {$order eq "descending"} {
                set names [lreverse $names]
            }
            set_io_pin_constraint -group -order -pin_names $names
        }
        puts [format "  %-10s %4d pins on %s from %.2f to %.2f um %s" $group [llength $names] $edge $begin $end $order]
    }

    # Refuse ports that no group plans
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $assigned [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "ports in no pin group: [lrange $missing 0 19]"
    }

    # Close the side edges at the straps
    # place_pins takes no strap into account and closes a stretch on every layer, so M4 loses these stretches too.
    set excluded {}
    set die [[ord::get_db_block] getDieArea]
    foreach layer_name $pin_layers_horizontal {
        set pitch [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
        foreach strap [strap_rows $layer_name] {
            lassign $strap centre half
            set low [to_microns [expr {max([$die yMin], $centre - $half - $pitch)}]]
            set high [to_microns [expr {min([$die yMax], $centre + $half + $pitch)}]]
            foreach edge {left right} {
                lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
            }
        }
    }

    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0 {*}$excluded
    check_fixed_pins
}
