# Scan chain stitching

set block [ord::get_db_block]
set strip_height [$block micronsToDbu $scan_strip_height]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Trace clock ports
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

# Reconnect scan outputs
# RTL ties each scan output low, through a tie cell and maybe a buffer.
proc reconnect_scan_out {name last_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
        $bterm disconnect
        $bterm connect $last_net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        $bterm disconnect
        $bterm connect $last_net
        remove_if_unloaded $inst
        return
    }
    set input [$inst getFirstInput]
    set source [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [driver_of [$input getNet]]}]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        $input disconnect
        $input connect $last_net
        remove_if_unloaded [$source getInst]
        return
    }
    error "$name is driven by [$inst getName] ($master), not by a constant"
}

# Order flops by location
proc serpentine {flops} {
    global strip_height
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 == 0 ? $x : -$x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance_to_port {inst name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [$bterm getFirstPinLocation] found px py
    lassign [$inst getLocation] x y
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Group flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend domains $clock $inst
}

# Stitch the chains
set stitched {}
foreach {chain clock scan_in scan_out} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "chain $chain: no scan flop on $clock"
    }
    set order [serpentine [dict get $domains $clock]]
    if {[distance_to_port [lindex $order end] $scan_in] < [distance_to_port [lindex $order 0] $scan_in]} {
        set order [lreverse $order]
    }
    # A synchronizer's first stage must not end a chain.
    set moved 0
    while {[regexp $sync_first_stage [[lindex $order end] getName]] && $moved < [llength $order]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr moved
    }

    set previous [port_net $scan_in]
    set length 0
    lassign [[lindex $order 0] getLocation] last_x last_y
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        lassign [$inst getLocation] x y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        set previous [net_of [$inst findITerm QN] "scan_${chain}_[$inst getId]"]
    }
    reconnect_scan_out $scan_out $previous
    dict unset domains $clock
    lappend stitched $chain
    puts [format "Scan chain %s on %s: %d flops from %s to %s, %.0f um between flops, ends on %s" \
        $chain $clock [llength $order] $scan_in $scan_out [$block dbuToMicrons $length] \
        [[lindex $order end] getName]]
}

if {[dict size $domains] > 0} {
    error "scan flops on clocks with no chain: [dict keys $domains]"
}
