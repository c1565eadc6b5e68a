# Metal-only release change

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set start [clock seconds]
set start_dir [file normalize $::env(START_DIR)]

# Read the partitions' views of the same release and revision
if {[info exists ::env(PARTITION_SUFFIX)]} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}
source $flow_dir/top_route.tcl
source $flow_dir/top_final.tcl

stage_banner "metal-only change from $start_dir, BLOCK_ID $::env(BLOCK_ID)"
read_libraries {slow fast}
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_layout_defaults
set block [ord::get_db_block]

# Time the start on its extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
set start_setup [report_worst_slack metal_start]
set start_tns [total_negative_slack -max -corner slow]
report_worst_hold metal_start
set start_hold [worst_slack -min -corner fast]
set start_hold_tns [total_negative_slack -min -corner fast]
unset_case_analysis [get_ports scan_en]

# Note every cell, fill and taps too, and every net's wire
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers {}
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

proc wire_layers {wire} {
    set layers {}
    foreach shape [wire_shapes $wire] {
        foreach layer [lindex $shape 0] {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    return [lsort $layers]
}

proc net_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
                [[$wire getBBox] xMax] [[$wire getBBox] yMax] [wire_layers $wire]]
        }
    }
    return $wires
}

set cells_before [cell_places $block]
set wires_before [net_wires $block]
global_route -start_incremental

# Find the release bits
# Bit N of BLOCK_ID's low half is tied by u_minor_N (N below 8) or u_major_(N-8), a TIEHI for 1 and a TIELO for 0.
# A bit that an earlier metal-only change moved has its loads on a spare tie cell, and that change's report names
# them, so its value is the spare's.
set earlier_loads [dict create]
if {[info exists ::env(EARLIER_MOVES)] && $::env(EARLIER_MOVES) ne ""} {
    set source [open $::env(EARLIER_MOVES)]
    foreach line [split [read $source] \n] {
        if {[regexp {^bit (\d+): .*, loads (.+)$} $line -> bit pins]} {
            dict set earlier_loads $bit $pins
        } elseif {[string trim $line] ne ""} {
            error "metal: unread line in $::env(EARLIER_MOVES): $line"
        }
    }
    close $source
    if {[dict size $earlier_loads] == 0} {
        error "metal: $::env(EARLIER_MOVES) names no moved bit"
    }
    puts "metal: [dict size $earlier_loads] bits moved earlier, by $::env(EARLIER_MOVES)"
}

# Take a bit's loads and the net and tie cell that drive them
proc bit_loads {block tie bit earlier_loads} {
    if {[dict exists $earlier_loads $bit]} {
        set loads {}
        foreach pin [dict get $earlier_loads $bit] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "metal: load $pin of bit $bit is not on a net"
            }
            lappend loads $iterm
        }
        set net [[lindex $loads 0] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "metal: net [$net getName] of bit $bit has no driver"
        }
        foreach iterm $loads {
            if {[$iterm getNet] ne $net} {
                error "metal: the loads of bit $bit are on more than one net"
            }
        }
        return [list $driver $net $loads]
    }
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "metal: [$tie getName] drives no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads $iterm
        }
    }
    return [list $tie $net $loads]
}

set block_id [expr {$::env(BLOCK_ID)}]
set moves {}
for {set bit 0} {$bit < 16} {incr bit} {
    set name [expr {$bit < 8 ? "u_axi_regs.u_release_id.u_minor_$bit" : "u_axi_regs.u_release_id.u_major_[expr {$bit - 8}]"}]
    set tie [$block findInst $name]
    if {$tie eq "NULL"} {
        error "metal: no tie cell $name for bit $bit"
    }
    lassign [bit_loads $block $tie $bit $earlier_loads] driver old_net loads
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
        set value 1
    } elseif {[string match TIELO* $master]} {
        set value 0
    } else {
        error "metal: [$driver getName] is a $master, not a tie cell"
    }
    set wanted [expr {($block_id >> $bit) & 1}]
    puts "metal: bit $bit on [$driver getName] ($master) is $value, BLOCK_ID wants $wanted"
    if {$value != $wanted} {
        lappend moves [list $bit $driver $wanted $old_net $loads]
    }
}
if {[llength $moves] == 0} {
    error "metal: BLOCK_ID $::env(BLOCK_ID) needs no change of the layout"
}

# Find the nearest free spare tie cell of a kind
# A spare tie cell is free while its output drives no load. Where the neighbours must stay, a release bit's own tie
# cell that an earlier change left with no load counts as a spare too, since the nearest spare cluster's ties may
# lie 40 um off across crowded rows, where the router moves hundreds of neighbours to reach them.
set leave_neighbours [expr {[info exists ::env(LEAVE_NEIGHBOURS)] && $::env(LEAVE_NEIGHBOURS)}]
proc free_spare {block kind x y} {
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        set freed [expr {$::leave_neighbours && [string match u_axi_regs.u_release_id.u_* [$inst getName]]
            && [string match [string toupper $kind]* [[$inst getMaster] getName]]}]
        if {![string match "spare_*_${kind}_*" [$inst getName]] && !$freed} {
            continue
        }
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Note the shapes of every wire near the release bits
# The box holds the release bits' tie cells and loads with 30 um around them, which takes in every spare tie cell
# that the change can choose and every neighbour that the router's repair can move.
set box_x0 {}
foreach inst [$block getInsts] {
    if {![string match u_axi_regs.u_release_id.* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$net getITerms] {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            if {$box_x0 eq ""} {
                lassign [list $pin_x $pin_y $pin_x $pin_y] box_x0 box_y0 box_x1 box_y1
            }
            set box_x0 [expr {min($box_x0, $pin_x)}]
            set box_y0 [expr {min($box_y0, $pin_y)}]
            set box_x1 [expr {max($box_x1, $pin_x)}]
            set box_y1 [expr {max($box_y1, $pin_y)}]
        }
    }
}
set margin [to_dbu 30]
set shapes_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bbox [$wire getBBox]
    if {[$bbox xMax] >= $box_x0 - $margin && [$bbox xMin] <= $box_x1 + $margin
            && [$bbox yMax] >= $box_y0 - $margin && [$bbox yMin] <= $box_y1 + $margin} {
        dict set shapes_before [$net getName] [wire_shapes $wire]
    }
}
puts "metal: [dict size $shapes_before] wires noted near the release bits"

# Move each changed bit's loads to a spare tie cell of the new value
# The bits that take one value share the spare nearest to the first of them, which keeps the new wires short, since
# a cluster holds one spare of each value. The old tie cell stays in place with its output on a net that has no
# load, and its wire is taken off.
set spare_nets [dict create]
set touched_nets {}
set used_spares {}
set moved_report {}
foreach move $moves {
    lassign $move bit tie wanted old_net loads
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
    }
    if {[llength $loads] == 0 || [llength [$old_net getBTerms]] > 0} {
        error "metal: net [$old_net getName] of bit $bit has no cell load or reaches a port"
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set kind [expr {$wanted ? "tiehi" : "tielo"}]
    set output_pin [expr {$wanted ? "H" : "L"}]
    if {[dict exists $spare_nets $kind]} {
        lassign [dict get $spare_nets $kind] spare net
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    } else {
        lassign [free_spare $block $kind $x $y] spare distance
        if {$spare eq "NULL"} {
            error "metal: no free spare $kind for bit $bit"
        }

        # Release the spare's dont_touch for the connection alone
        # A tie cell that an earlier change freed keeps its net, which has no load left.
        set net [[$spare findITerm $output_pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block release_$kind]
            $spare setDoNotTouch 0
            [$spare findITerm $output_pin] connect $net
            $spare setDoNotTouch 1
        }
        dict set spare_nets $kind [list $spare $net]
        lappend used_spares [list [$spare getName] $output_pin [$net getName]]
        lappend touched_nets $net
    }
    set load_names {}
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set wire [$old_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched_nets $old_net
    lappend moved_report [format "bit %d: %s (%s) -> %s (%s), %.1f um from the loads, net %s, loads %s" $bit \
        [$tie getName] [[$tie getMaster] getName] [$spare getName] [[$spare getMaster] getName] \
        [to_microns $distance] [$net getName] [join $load_names " "]]
    puts "metal: [lindex $moved_report end]"
}

# Free the spares that no load is left on
# A spare tie cell that an earlier change used and whose loads all moved goes back to the free spares, so its
# output leaves the net, which is removed.
set freed_names {}
foreach net [lsort -unique $touched_nets] {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match spare_* [[[lindex $pins 0] getInst] getName]]} {
        continue
    }
    set spare [[lindex $pins 0] getInst]
    lappend freed_names [$net getName]
    puts "metal: [$spare getName] drives no load now and is free again, net [$net getName] removed"
    $spare setDoNotTouch 0
    [lindex $pins 0] disconnect
    $spare setDoNotTouch 1
    odb::dbNet_destroy $net
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
}

# Route the touched nets
# Only the touched nets lose their wires, but the detailed router's repair routes a neighbour again where a new wire
# leaves a marker. Such nets are listed, and their wires must stay on the change's layers. A lower top layer for
# the detailed router would route again every net with wire above it.
global_route -end_incremental

# Route without timing where the neighbours must stay
# Routing for timing moves the wires of neighbours that the change does not touch, for their slack, and the new
# wires tie constants, so such a change routes without it.
set route_args {}
if {$leave_neighbours} {
    lappend route_args -no_timing
}
detailed_route {*}$route_args -output_drc $report_dir/metal.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Check the routed layout
file delete $report_dir/metal.drc.rpt
drt::check_drc -output_file $report_dir/metal.drc.rpt
set violations [count_drc_markers $report_dir/metal.drc.rpt]
set antennas [check_antennas -report_file $report_dir/metal.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {$violations > 0} {
    error "metal: $violations router markers after routing the touched nets"
}

# Hold every cell, fill and taps to its start
set cells_after [cell_places $block]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[lrange [dict get $cells_before $name] 1 2] ne [lrange $place 1 2]} {
        incr moved
    }
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
if {$added + $removed + $resized + $moved > 0} {
    error "metal: cells changed: $added added, $removed removed, $resized resized, $moved moved"
}

# List the nets whose wires changed and the layers of their old and new wires
# A metal-only change of this block may change the signal layers M1 to M7 and the vias V1 to V6, never the mesh.
set wires_after [net_wires $block]
set rerouted {}
set rerouted_lines {}
set changed_layers {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    set after [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
    if {$before eq $after} {
        continue
    }
    lappend rerouted $name
    if {$before ne "" && ![dict exists $shapes_before $name]} {
        error "metal: the wire of $name changed, far from the release bits"
    }

    # Take the layers of the shapes that differ
    set old_shapes [expr {$before eq "" ? {} : [dict get $shapes_before $name]}]
    set net [$block findNet $name]
    set new_shapes [expr {$after eq "" ? {} : [wire_shapes [$net getWire]]}]
    set net_layers {}
    foreach shape [concat $old_shapes $new_shapes] {
        if {($shape in $old_shapes) != ($shape in $new_shapes)} {
            set net_layers [lsort -unique [concat $net_layers [lindex $shape 0]]]
        }
    }
    lappend rerouted_lines "$name [join $net_layers ,]"
    set changed_layers [lsort -unique [concat $changed_layers $net_layers]]
}
set touched_names $freed_names
foreach net $touched_nets {
    lappend touched_names [$net getName]
}
set neighbours {}
foreach name $rerouted {
    if {$name ni $touched_names} {
        lappend neighbours $name
    }
}
write_report metal.rerouted.rpt [join $rerouted_lines "\n"]
set allowed_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
foreach layer $changed_layers {
    if {$layer ni $allowed_layers} {
        error "metal: a changed wire uses $layer, outside the change's layers $allowed_layers"
    }
}
puts "metal: [llength $rerouted] nets with changed wires, [llength $neighbours] of them neighbours that the router's repair moved ([join $neighbours { }])"
puts "metal: layers changed [join $changed_layers { }]"

# Write the final database, DEF and netlist
write_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Report figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
set setup [report_worst_slack metal]
set tns [total_negative_slack -max -corner slow]
report_worst_hold metal
set hold [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold metal_shift
write_top_parasitics

# Write the change's reports
# The list of used spares holds every spare that drives a load after the change, earlier changes' too, and leaves
# out the tie cell that holds each cluster's inputs.
set used_lines {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            lappend used_lines "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
}
write_report spares_used.rpt [join $used_lines "\n"]
write_report metal.moves.rpt [join $moved_report "\n"]
write_report metal.touched.rpt [format \
    "metal start_setup_ps %.1f\nstart_setup_tns_ps %.1f\nstart_hold_ps %.1f\nstart_hold_tns_ps %.1f\nsetup_ps %.1f\nsetup_tns_ps %.1f\nhold_ps %.1f\nhold_tns_ps %.1f\nbits_moved %d\nspares_used %d\nadded %d\nremoved %d\nresized %d\nmoved %d\nnets_rerouted %d\nrerouted %s\nneighbours_rerouted %d\nchanged_layers %s\nrouter_markers %d\nantenna_violations %d" \
    $start_setup $start_tns $start_hold $start_hold_tns $setup $tns $hold $hold_tns [llength $moves] \
    [llength $used_spares] $added $removed $resized $moved [llength $rerouted] [join $rerouted ","] \
    [llength $neighbours] [join $changed_layers ","] $violations $antennas]
write_report metal.runtime.rpt "metal runtime_s [expr {[clock seconds] - $start}]"
