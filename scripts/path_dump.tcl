# Failing path dump

# Write the worst path of every endpoint below a slack as JSON, and count the failing endpoints
# The report holds each stage's instance, cell, pin, place and arrival, with the clock paths, so that
# scripts/gap_classes.py can sort the paths and split cell from wire delay. The near misses above zero show
# how much margin each class keeps.
proc dump_failing_paths {file check corner {slack_max_ps 50} {limit 100000}} {
    set delay_type [expr {$check eq "setup" ? "max" : "min"}]
    set count [llength [find_timing_paths -path_delay $delay_type -corner $corner -group_path_count $limit \
        -endpoint_path_count 1 -slack_max 0]]
    sta::redirect_file_begin $file
    report_checks -path_delay $delay_type -corner $corner -group_path_count $limit -endpoint_path_count 1 \
        -slack_max $slack_max_ps -format json -fields {cap slew fanout}
    sta::redirect_file_end
    return $count
}
