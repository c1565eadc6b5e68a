# Release ECO

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]
set start_dir [file normalize $::env(START_DIR)]

# Read the partitions' views of the same release and revision
if {[info exists ::env(PARTITION_SUFFIX)]} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

# Take the top's settings
if {$level eq "issue_slice"} {
    source $flow_dir/top_route.tcl
    source $flow_dir/top_final.tcl
}

stage_banner "release ECO from $start_dir"
read_libraries {slow fast}
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_layout_defaults
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start on its extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
set start_setup [report_worst_slack release_start]
set start_tns [total_negative_slack -max -corner slow]
report_worst_hold release_start
set start_hold [worst_slack -min -corner fast]
set start_hold_tns [total_negative_slack -min -corner fast]
unset_case_analysis [get_ports scan_en]

# Take out the fill
remove_fillers

# Note every cell as it stands
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
global_route -start_incremental

# Find the net that a boundary signal of the patch stands on
# A port's signal is taken behind its input buffer, since sign-off wants the buffer alone on the port.
proc boundary_net {kind args} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "patch: no port [lindex $args 0]"
        }
        set net [$bterm getNet]
        set loads [$net getITerms]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
        return $net
    }
    lassign $args inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "patch: $inst_name has no net on $pin_name"
    }
    return [$iterm getNet]
}

# Apply the functional patch
# New cells and nets are made from the resynthesized netlist's cones, each register's data pin moves to its new
# cone, and every cell left without a load is removed, with its nets.
set patch_added {}
set patch_removed {}
set tap_buffer BUFx2_ASAP7_75t_R
set patch_registers {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source $::env(ECO_PATCH)
    foreach cell $patch_cells {
        lassign $cell name master_name register
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "patch: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "patch: $name already stands in the layout"
        }
        lappend patch_added [odb::dbInst_create $block $master $name]
    }

    # Tap each boundary signal with a buffer of its own beside its driver, so that the new loads and wires
    # leave the release 1.0 net as it was timed
    set taps [dict create]
    set tap_master [$db findMaster $tap_buffer]
    foreach cell $patch_pins {
        lassign $cell name pin kind
        if {$kind eq "net"} {
            set net_name [lindex $cell 3]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        } else {
            set boundary [boundary_net $kind {*}[lrange $cell 3 end]]
            set key [$boundary getName]
            if {![dict exists $taps $key]} {
                set index [dict size $taps]
                set tap [odb::dbInst_create $block $tap_master patch_tap_$index]
                set tap_net [odb::dbNet_create $block patch_tap_net_$index]
                [$tap findITerm A] connect $boundary
                [$tap findITerm Y] connect $tap_net
                set driver [$boundary getFirstOutput]
                if {$driver ne "NULL"} {
                    set origin [[$driver getInst] getLocation]
                } else {
                    set origin [[[lindex [$boundary getBTerms] 0] getBPins] getBBox]
                    set origin [list [[lindex $origin 0] xMin] [[lindex $origin 0] yMin]]
                }
                $tap setLocation {*}$origin
                $tap setPlacementStatus PLACED
                lappend patch_added $tap
                dict set taps $key $tap_net
            }
            set net [dict get $taps $key]
        }
        [[$block findInst $name] findITerm $pin] connect $net
    }
    # Hold the cells that keep their names, such as the release fields' tie cells, as they are
    foreach name $patch_kept {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach item $patch_data {
        lassign $item register net_name
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            error "patch: no register $register"
        }
        set data [$inst findITerm D]
        $data disconnect
        $data connect [$block findNet $net_name]
    }

    # Sweep the logic that no longer has a load
    set swept 1
    while {$swept} {
        set swept 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]
                    || [dict exists $cells_before [$inst getName]] == 0} {
                continue
            }
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
            if {$outputs == 0 || $loaded} {
                continue
            }
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend patch_removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            set swept 1
        }
    }
    puts "patch: [llength $patch_added] cells added for [llength $patch_data] registers, [llength $patch_removed] removed"

    # Start each new cell at its register
    foreach cell $patch_cells {
        lassign $cell name master_name register
        set location [[$block findInst $register] getLocation]
        set inst [$block findInst $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}

# Insert the spare cells
source $flow_dir/spares.tcl

set patch_setup_margin 50
set patch_hold_margin 5

# Legalize the patch's cells alone, with the spares where they were put
proc legalize_new_cells {cells_before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([dict exists $cells_before $name] || [string match spare_* $name]) && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells $cells_before
global_connect

# Repair the new logic alone
# The patch's cells come from synthesis without wires. They are sized and buffered on estimated wires while every
# release 1.0 cell and net is held, since those meet timing on their extracted wires.
if {[llength $patch_added]} {
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {![string match patch_* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $patch_setup_margin -skip_last_gasp -copy_registers off
    repair_timing -hold -hold_margin $patch_hold_margin
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    legalize_new_cells $cells_before
}

# Count the cells touched
set added 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
        lappend changed $inst
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed $inst
    } elseif {$location ne [$inst getLocation]} {
        incr moved
        lappend changed $inst
    }
}
set removed [llength $patch_removed]
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL" && $name ni $patch_removed} {
        incr removed
    }
}
set spares [llength [get_cells -quiet spare_*]]

# Route the touched nets again
# Each net on a new, resized or moved cell loses its detailed wires, so that the router draws it afresh.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/release.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Route again the signal nets of any marker left
# The router can stop with a few markers where the new wires crowd old ones. Their nets lose their detailed wires
# and are routed afresh, at most twice.
for {set round 1} {$round <= 2} {incr round} {
    file delete $report_dir/release.retry.drc.rpt
    drt::check_drc -output_file $report_dir/release.retry.drc.rpt
    set marker_nets {}
    set source [open $report_dir/release.retry.drc.rpt]
    foreach line [split [read $source] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $marker_nets $net] < 0} {
                lappend marker_nets $net
            }
        }
    }
    close $source
    if {[llength $marker_nets] == 0} {
        break
    }
    puts "release: routing [llength $marker_nets] nets again after [count_drc_markers $report_dir/release.retry.drc.rpt] markers, round $round"
    foreach net $marker_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend nets $net
    }
    detailed_route -output_drc $report_dir/release.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed layout
file delete $report_dir/release.drc.rpt
drt::check_drc -output_file $report_dir/release.drc.rpt
set violations [count_drc_markers $report_dir/release.drc.rpt]
set antennas [check_antennas -report_file $report_dir/release.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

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
set setup [report_worst_slack release]
set tns [total_negative_slack -max -corner slow]
report_worst_hold release
set hold [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
report_utilization_figures release
set slvt_share [report_slvt_share release]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold release_shift
if {$level eq "issue_slice"} {
    write_top_parasitics
}
write_report release.touched.rpt [format \
    "release start_setup_ps %.1f\nstart_setup_tns_ps %.1f\nstart_hold_ps %.1f\nstart_hold_tns_ps %.1f\nsetup_ps %.1f\nsetup_tns_ps %.1f\nhold_ps %.1f\nhold_tns_ps %.1f\ncells_before %d\npatch_registers %d\nadded %d\nspares %d\nremoved %d\nresized %d\nmoved %d\nnets_rerouted %d\nslvt_pct %.2f" \
    $start_setup $start_tns $start_hold $start_hold_tns $setup $tns $hold $hold_tns [dict size $cells_before] \
    [llength $patch_registers] $added $spares $removed $resized $moved [llength $nets] [expr {100 * $slvt_share}]]
write_report release.removed.rpt [join [lsort $patch_removed] "\n"]
write_report release.runtime.rpt "release runtime_s [expr {[clock seconds] - $start}]"

if {$violations > 0 || $antennas > 0} {
    error "release layout has $violations routing and $antennas antenna violations"
}
if {$setup < 0 || $hold < 0} {
    error [format "release layout misses timing: setup %.1f ps, hold %.1f ps" $setup $hold]
}
if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
