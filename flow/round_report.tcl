# Timing ECO round figures

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl

# Read the partitions' views of the same revision
if {[info exists ::env(PARTITION_SUFFIX)] && $::env(PARTITION_SUFFIX) ne ""} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

stage_banner "round figures on sign-off's extraction"
read_libraries {slow fast}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Report setup, hold and cells in the functional mode
set_case_analysis 0 [get_ports scan_en]
set slack [report_worst_slack round]
set tns [total_negative_slack -max -corner slow]
set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
report_worst_hold round
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} \
    -digits 1 > $report_dir/round.worst_paths.rpt
report_utilization_figures round
set slvt_share [report_slvt_share round]

# Report hold in the shift mode
set_case_analysis 1 [get_ports scan_en]
report_worst_hold round_shift

# Keep the top's parasitics for flat timing
if {$level eq "issue_slice"} {
    file copy -force $build_dir/6_final.spef $build_dir/$level.slow.spef
    file copy -force $build_dir/6_final.spef $build_dir/$level.fast.spef
}

write_report round.figures.rpt [format "round worst_setup_slack_ps %.1f\ntotal_negative_slack_ps %.1f\nfailing_endpoints %d\nslvt_share_pct %.2f" \
    $slack $tns $failing [expr {100 * $slvt_share}]]
if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
