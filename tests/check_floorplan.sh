#!/bin/bash
# Floorplan checks

set -u
cd "$(dirname "$0")/.."
router=$(sed -n 's/^PNR := *//p' tools/tools.mk)
log_dir=build/checks
mkdir -p $log_dir
passed=0
failed=0

# Run one check and compare its verdict with the expected one
check() {
    local expect=$1 name=$2
    shift 2
    echo "== $name (expected to $expect)"
    if env "$@" $router -no_splash -exit flow/check_floorplan.tcl > $log_dir/$name.log 2>&1; then
        verdict=pass
    else
        verdict=fail
    fi
    grep -E '^(PASS|FAIL) |^Error' $log_dir/$name.log
    if [ "$verdict" = "$expect" ]; then
        passed=$((passed + 1))
    else
        echo "   $name: expected $expect, got $verdict"
        failed=$((failed + 1))
    fi
}

# Check settings, the placed lane and the faulty cases
for level in issue_lane exec_unit issue_slice; do
    check pass settings_$level CHECK_LEVEL=$level
done
check pass placed_issue_lane CHECK_LEVEL=issue_lane CHECK_DB=build/issue_lane/3_place.odb
check fail bad_settings_issue_slice CHECK_LEVEL=issue_slice CHECK_SETTINGS=tests/cases/floorplan_bad
check fail bad_placed_issue_lane CHECK_LEVEL=issue_lane CHECK_DB=build/issue_lane/3_place.odb \
    CHECK_EDIT=tests/cases/floorplan_bad/lane_edit.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
