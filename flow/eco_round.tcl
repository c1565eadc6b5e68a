# Timing ECO round

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]
set start_odb [file normalize $::env(START_ODB)]
set start_spef [file normalize $::env(START_SPEF)]
set round $::env(ROUND)

# Read the partitions' views of the same revision
if {[info exists ::env(PARTITION_SUFFIX)] && $::env(PARTITION_SUFFIX) ne ""} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

# Take the top's settings
if {$level eq "issue_slice"} {
    source $flow_dir/top_route.tcl
    source $flow_dir/top_final.tcl
}

# Take the round's settings
# Each round has a file of its own, which changes the defaults below.
set round_settings [dict create setup_margin 10 hold_margin 2 max_passes 10 sizing_only 0]
source $::env(ROUND_SETTINGS)
puts "round $round settings: $round_settings"

stage_banner "timing ECO round $round from $start_odb"
read_libraries {slow fast}
read_db $start_odb
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
set_layout_defaults
set block [ord::get_db_block]

# Time the start on sign-off's extraction
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack round_start
report_worst_hold round_start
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
# Sizing, threshold swaps, buffers and cell moves only: no logic is rebuilt, no register is copied and the clock
# tree keeps its buffers. Hold is mended only where it misses by the last few ps, so that paths that meet it are
# not padded.
global_route -start_incremental
set setup_args [list -setup -setup_margin [dict get $round_settings setup_margin] \
    -max_passes [dict get $round_settings max_passes] -skip_remap -skip_last_gasp -skip_placing_again \
    -copy_registers off]
if {[dict get $round_settings sizing_only]} {
    lappend setup_args -skip_buffering -skip_pin_swap -skip_gate_cloning
}
repair_timing {*}$setup_args
repair_timing -hold -hold_margin [dict get $round_settings hold_margin]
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
puts "round $round: [llength $changed] cells changed, [llength $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/round.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed layout
file delete $report_dir/round.drc.rpt
drt::check_drc -output_file $report_dir/round.drc.rpt
set violations [count_drc_markers $report_dir/round.drc.rpt]
set antennas [check_antennas -report_file $report_dir/round.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the database, DEF and netlist
# Sign-off's extraction of the DEF follows in a session of its own, and the round's figures come from it.
write_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_report round.runtime.rpt "round runtime_s [expr {[clock seconds] - $start}]\nnets_routed_again [llength $nets]"

if {$violations > 0 || $antennas > 0} {
    error "round $round layout has $violations routing and $antennas antenna violations"
}
