#!/bin/bash
# Continuous integration

set -eu -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-4}
started=$(date +%s)

# Report a step and its time
step() {
    echo
    echo "== ci: $* ($(( $(date +%s) - started )) s)"
}

# Judge a sign-off log's verdict: PASS, OPEN and PARTIAL go on, anything else fails
judge() {
    local out=$1
    tail -25 "build/ci/$out.log"
    local verdict
    verdict=$(tail -1 "build/ci/$out.log")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) echo "ci: $out: $verdict" ;;
        *) echo "ci: $out failed: $verdict"; exit 1 ;;
    esac
}

signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "build/ci/$out" > "build/ci/$out.log" 2>&1 || true
    judge "$out"
}

# Start a sign-off run in the background and remember it
# The benches run one simulation at a time, so the three of them go side by side with the flow steps.
background=()
signoff_background() {
    local out=$1
    shift
    signoff run "$@" --out "build/ci/$out" > "build/ci/$out.log" 2>&1 &
    background+=("$out:$!")
    echo "ci: $out started"
}

step "locked limits"
signoff lock

step "layout revision of every design description"
make revision-table

step "sources of releases 1.0 and 1.1"
make release-source

step "testbenches of release 1.2's revisions A and B and of revision C, in the background"
signoff_background slice_function signoff/issue_slice_r12.toml --only lock,design,bench,coverage,mutants
signoff_background slice_bench_b signoff/issue_slice_833_r12.toml --only design,bench
signoff_background slice_bench_c signoff/issue_slice_870_gap.toml --only design,bench

step "lane through global placement"
make place LEVEL=issue_lane THREADS=$threads

step "lane equivalence"
make equiv LEVEL=issue_lane THREADS=$threads

step "synthesis of the execution partition and the top"
make synth LEVEL="exec_unit issue_slice" THREADS=$threads

step "functional patch of release 1.1"
make build/issue_slice_r11/patch.tcl THREADS=$threads

step "early sign-off of every level"
signoff_step early_lane signoff/issue_lane.toml --early build/issue_lane/3_place.def
signoff_step early_exec signoff/exec_unit.toml --early build/exec_unit/synth.v
signoff_step early_slice signoff/issue_slice.toml --early build/issue_slice/synth.v

step "floorplan and scan targets"
bash tests/check_floorplan.sh

step "testbenches"
for run in "${background[@]}"; do
    out=${run%%:*}
    wait "${run##*:}" || true
    judge "$out"
done

step "done"
