#!/bin/bash
# Own checks on their fault cases

set -u
cd "$(dirname "$0")/.."
log_dir=build/checks/cases
mkdir -p $log_dir
passed=0
failed=0

# Run one check on a fault case and require its own failure message
expect_failure() {
    local name=$1 message=$2
    shift 2
    echo "== $name (expected to fail with '$message')"
    if make --no-print-directory "$@" > $log_dir/$name.log 2>&1; then
        echo "   $name: the check passed on a fault case"
        failed=$((failed + 1))
    elif grep -q -- "$message" $log_dir/$name.log; then
        grep -m 1 -- "$message" $log_dir/$name.log
        passed=$((passed + 1))
    else
        echo "   $name: the check failed without '$message', see $log_dir/$name.log"
        failed=$((failed + 1))
    fi
}

expect_failure scan_shift "scan_shift: FAIL issue_lane, 1 of 1 chains wrong" \
    scan-shift LEVEL=issue_lane SCAN_EDITS=tests/cases/scan_shift_bad/issue_lane.edits
expect_failure xprop "reset_xprop: FAIL" \
    xprop-rtl XPROP_CASE=tests/cases/xprop_bad/core_reset_off.f
expect_failure slvt "slvt: FAIL issue_lane: SLVT share" \
    slvt LEVEL=issue_lane SLVT_EDITS=tests/cases/slvt_bad/issue_lane.edits
expect_failure clock_report "registers get no clock" \
    clock-report LEVEL=issue_lane CLOCK_EDIT=tests/cases/clock_report_bad/lane_edit.tcl
expect_failure flat_timing "could not finish: missing parasitics of issue_lane at slow" \
    flat-timing FLAT_CASE=tests/cases/flat_timing_bad/missing_spef.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
