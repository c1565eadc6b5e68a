# Timing ECO

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]
set start_dir [file normalize $::env(START_DIR)]

# Read the partitions' views of the same revision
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

stage_banner "timing ECO from $start_dir"
read_libraries {slow fast}
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
set_layout_defaults
set block [ord::get_db_block]

# Time the start on its extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack eco_start
report_worst_hold eco_start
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

# Repair on the routed wires
# Sizing, threshold swaps, buffers and cell moves only: no logic is rebuilt and no register copied, and the last
# gasp, which would change the clock tree, is left out. The margin covers what detailed routing and extraction
# take back, and a round may touch 5% of the cells. Hold is mended only where it misses by the last 2 ps, since
# the revision A margins would pad paths that already meet it.
set eco_setup_margin 5
set eco_hold_margin 2
set eco_max_passes 10
set eco_max_touched 0.05
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_max_passes -skip_remap -skip_last_gasp \
    -skip_placing_again -copy_registers off
repair_timing -hold -hold_margin $eco_hold_margin
if {$output_buffer ne ""} {
    mend_port_buffers $output_buffer
}

# Legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ni {BLOCK CORE_WELLTAP}} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Count the cells touched
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {double($touched) / [dict size $cells_before]}]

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
detailed_route -output_drc $report_dir/eco.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed layout
file delete $report_dir/eco.drc.rpt
drt::check_drc -output_file $report_dir/eco.drc.rpt
set violations [count_drc_markers $report_dir/eco.drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco.antenna.rpt]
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
set slack [report_worst_slack eco]
set tns [total_negative_slack -max -corner slow]
report_worst_hold eco
report_utilization_figures eco
set slvt_share [report_slvt_share eco]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold eco_shift
if {$level eq "issue_slice"} {
    write_top_parasitics
}
write_report eco.touched.rpt [format \
    "eco worst_setup_slack_ps %.1f\ntotal_negative_slack_ps %.1f\ncells_before %d\nadded %d\nremoved %d\nresized %d\nmoved %d\ntouched_pct %.2f" \
    $slack $tns [dict size $cells_before] $added $removed $resized $moved [expr {100 * $share}]]
write_report eco.runtime.rpt "eco runtime_s [expr {[clock seconds] - $start}]"

if {$violations > 0 || $antennas > 0} {
    error "ECO layout has $violations routing and $antennas antenna violations"
}
if {$share > $eco_max_touched} {
    error [format "the ECO touched %.2f%% of cells, over the %.0f%% limit" [expr {100 * $share}] [expr {100 * $eco_max_touched}]]
}
if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
