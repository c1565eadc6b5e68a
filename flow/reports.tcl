# Stage reports

proc design_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set figures [dict create core [expr {[$core dx] * 1.0 * [$core dy]}] \
        cells 0.0 taps 0.0 macros 0.0 cell_count 0 slvt_count 0 flop_count 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * 1.0 * [$master getHeight]}]
        if {[$master isFiller]} {
            continue
        } elseif {[$master isBlock]} {
            dict set figures macros [expr {[dict get $figures macros] + $area}]
        } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
            dict set figures taps [expr {[dict get $figures taps] + $area}]
        } else {
            dict set figures cells [expr {[dict get $figures cells] + $area}]
            dict incr figures cell_count
            if {[string match *_SL [$master getName]]} {
                dict incr figures slvt_count
            }
            if {[string match SDF* [$master getName]]} {
                dict incr figures flop_count
            }
        }
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    foreach key {core cells taps macros} {
        dict set figures $key [expr {[dict get $figures $key] / $dbu2}]
    }
    dict set figures utilization [expr {([dict get $figures cells] + [dict get $figures taps] \
        + [dict get $figures macros]) / [dict get $figures core]}]
    return $figures
}

proc write_report {name text} {
    set file [open $::report_dir/$name w]
    puts $file $text
    close $file
    puts $text
}

# Report utilization
proc report_utilization_figures {stage} {
    global target_utilization utilization_tolerance
    set figures [design_figures]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set text [format "%s utilization\ndie_um %.2f x %.2f\ncore_um %.2f x %.2f\ncore_area_um2 %.1f\ncell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f\ncells %d\nscan_flops %d\nutilization_pct %.1f\ntarget_pct %.1f" \
        $stage [to_microns [$die dx]] [to_microns [$die dy]] [to_microns [$core dx]] [to_microns [$core dy]] \
        [dict get $figures core] [dict get $figures cells] [dict get $figures taps] \
        [dict get $figures macros] [dict get $figures cell_count] [dict get $figures flop_count] \
        [expr {100 * [dict get $figures utilization]}] [expr {100 * $target_utilization}]]
    write_report $stage.utilization.rpt $text
    if {abs([dict get $figures utilization] - $target_utilization) > $utilization_tolerance} {
        puts "Warning: utilization is off its target by more than [expr {100 * $utilization_tolerance}] points"
    }
    return $figures
}

# Report SLVT share
proc report_slvt_share {stage} {
    global max_slvt_share
    set figures [design_figures]
    set share [expr {double([dict get $figures slvt_count]) / max(1, [dict get $figures cell_count])}]
    write_report $stage.slvt.rpt [format "%s slvt_cells %d of %d\nslvt_share_pct %.1f\nlimit_pct %.1f" \
        $stage [dict get $figures slvt_count] [dict get $figures cell_count] [expr {100 * $share}] \
        [expr {100 * $max_slvt_share}]]
    return $share
}

# Report worst slack
proc report_worst_slack {stage} {
    set slack [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    set text [format "%s worst_setup_slack_ps %.1f\ntotal_negative_slack_ps %.1f" $stage $slack $tns]
    write_report $stage.slack.rpt $text
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $::report_dir/$stage.paths.rpt
    return $slack
}

# Report worst hold slack
proc report_worst_hold {stage} {
    set text $stage
    foreach corner {slow fast} {
        append text [format "\nworst_hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
    }
    write_report $stage.hold.rpt $text
    report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $::report_dir/$stage.hold_paths.rpt
}

# Count the router's markers
# A missing report counts as a failed check.
proc count_drc_markers {file} {
    if {![file exists $file]} {
        error "no routing check report $file"
    }
    set source [open $file]
    set count [regexp -all -line {^violation type} [read $source]]
    close $source
    return $count
}

# Report routing overflow
proc report_route_overflow {stage} {
    global min_routing_layer max_routing_layer
    set block [ord::get_db_block]
    set tech [$block getTech]
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set overflow 0
    set lines {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
            continue
        }
        set layer_overflow 0
        set layer_gcells 0
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set capacity [$grid getCapacity $layer $column $row]
                set usage [$grid getUsage $layer $column $row]
                if {$usage > $capacity} {
                    set layer_overflow [expr {$layer_overflow + $usage - $capacity}]
                    incr layer_gcells
                }
            }
        }
        set overflow [expr {$overflow + $layer_overflow}]
        lappend lines [format "%s overflow_tracks %.0f gcells %d" [$layer getName] $layer_overflow $layer_gcells]
    }
    write_report $stage.overflow.rpt [format "%s route_overflow_tracks %.0f\n%s" $stage $overflow [join $lines "\n"]]
    return $overflow
}
