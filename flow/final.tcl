# Final

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]

# Take the top's final settings
if {$level eq "issue_slice"} {
    source $flow_dir/top_final.tcl
}

stage_banner "final"
read_libraries {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
set_layout_defaults
set block [ord::get_db_block]

# Lift the keep-outs
# The strips in front of macro pins only thin out placement, and fill must reach them to join their n-wells to taps.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed layout
file delete $report_dir/final.drc.rpt
drt::check_drc -output_file $report_dir/final.drc.rpt
set violations [count_drc_markers $report_dir/final.drc.rpt]
set antennas [check_antennas -report_file $report_dir/final.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_report final.checks.rpt "final drc_violations $violations\nantenna_violations $antennas"

# Write the final database, DEF and netlist
write_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Report figures on extracted wires
# The kit has one set of rules, which serves both corners and the partition views.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack final
report_worst_hold final
report_macro_lead final
report_utilization_figures final
set slvt_share [report_slvt_share final]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold final_shift
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
if {$level eq "issue_slice"} {
    write_top_parasitics
}
write_report final.runtime.rpt "final runtime_s [expr {[clock seconds] - $start}]"

if {$violations > 0 || $antennas > 0} {
    error "final layout has $violations routing and $antennas antenna violations"
}
if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
