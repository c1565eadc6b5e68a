# Routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]

# Take the top's routing settings
if {$level eq "issue_slice"} {
    source $flow_dir/top_route.tcl
}

stage_banner "global route"
read_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
set_layout_defaults

# Free scan_en
# Repair sees the shift paths' hold as in the clock tree stage; reports hold it at 0 again.
unset_case_analysis [get_ports scan_en]

# Route globally
global_route -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$output_buffer ne ""} {
    mend_port_buffers $output_buffer
}
detailed_placement
global_route -end_incremental
check_placement -verbose

# Judge the global route
estimate_parasitics -global_routing
set overflow [report_route_overflow global_route]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [report_worst_slack global_route_repaired]
report_worst_hold global_route_repaired
report_macro_lead global_route
set_case_analysis 1 [get_ports scan_en]
report_worst_hold global_route_shift
unset_case_analysis [get_ports scan_en]
write_stage 5_1_global_route

# Stop short of detailed routing
# A route over overflow or far from timing only costs hours and returns to this stage.
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$overflow > 0 || $setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
    error [format "global route not ready for detailed routing: overflow %d tracks, setup %.1f ps, hold %.1f ps" \
        $overflow $setup_slack $hold_slack]
}

# Route in detail
stage_banner "detailed route"
detailed_route -output_drc $report_dir/route.detail.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
file delete $report_dir/route.drc.rpt
drt::check_drc -output_file $report_dir/route.drc.rpt
set violations [count_drc_markers $report_dir/route.drc.rpt]
set antennas [check_antennas -report_file $report_dir/route.antenna.rpt]
write_report route.drc.count.rpt "route drc_violations $violations\nantenna_violations $antennas"
write_stage 5_route

# Report figures on extracted wires
# The database is written first, since extraction drops the router's patches. The kit has one set of rules, which
# serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack route
report_worst_hold route
report_macro_lead route
report_utilization_figures route
write_report route.runtime.rpt "route runtime_s [expr {[clock seconds] - $start}]"

if {$violations > 0} {
    error "detailed routing left $violations violations"
}
