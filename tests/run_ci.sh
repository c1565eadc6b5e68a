#!/bin/bash
# Continuous integration

set -eu -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-4}
flow="nice -n 10"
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
    $flow signoff run "$@" --out "build/ci/$out" > "build/ci/$out.log" 2>&1 || true
    judge "$out"
}

# Start a sign-off run in the background, in a process group of its own, and remember it
background=()
signoff_background() {
    local out=$1
    shift
    setsid signoff run "$@" --out "build/ci/$out" > "build/ci/$out.log" 2>&1 &
    background+=("$out:$!:$(date +%s)")
    echo "ci: $out started"
}

# Stop the background runs with their builds when a step fails, so that none outlives CI
# Sign-off starts each tool in a process group of its own and leaves it running when it is stopped, so every
# process of the run's session is stopped.
stop_background() {
    local run session
    for run in "${background[@]}"; do
        session=${run#*:}
        session=${session%%:*}
        ps -o pid= -s "$session" | xargs -r kill 2> /dev/null || true
    done
    return 0
}
trap stop_background EXIT
trap 'exit 1' INT TERM

# Start the testbenches first
# Each bench build compiles one C++ function of about 200,000 lines, the bench's tasks inlined, on one core for
# about half an hour, and nothing else in CI comes near that. Revision A's bench, coverage and mutants builds and
# the benches of revisions B and C therefore all start at once. Sign-off holds four of its -j cores for each build
# until the build ends, so revision A needs -j 12 to build its three side by side. B and C build one each, and with
# -j 1 their small files wait behind the long one rather than slow revision A's mutants, which start last.
step "testbenches of release 1.2's revisions A and B and of revision C, in the background"
signoff_background slice_function signoff/issue_slice_r12.toml --only lock,design,bench,coverage,mutants -j 12
signoff_background slice_bench_b signoff/issue_slice_833_r12.toml --only design,bench -j 1
signoff_background slice_bench_c signoff/issue_slice_870.toml --only design,bench -j 1

step "locked limits"
signoff lock

step "layout revision of every design description"
make revision-table

step "sources of releases 1.0 and 1.1"
make release-source

# Run the flow steps one after another beside the bench builds, at a lower priority
# They end long before the builds do, and side by side or at the same priority they would take cores from them.
step "lane through global placement"
$flow make place LEVEL=issue_lane THREADS=$threads

step "lane equivalence"
$flow make equiv LEVEL=issue_lane THREADS=$threads

step "synthesis of the execution partition and the top"
$flow make synth LEVEL="exec_unit issue_slice" THREADS=$threads

step "functional patch of release 1.1"
$flow make build/issue_slice_r11/patch.tcl THREADS=$threads

step "early sign-off of every level"
signoff_step early_lane signoff/issue_lane.toml --early build/issue_lane/3_place.def -j 2
signoff_step early_exec signoff/exec_unit.toml --early build/exec_unit/synth.v -j 2
signoff_step early_slice signoff/issue_slice.toml --early build/issue_slice/synth.v -j 2

step "floorplan and scan targets"
$flow bash tests/check_floorplan.sh

step "testbenches"
for run in "${background[@]}"; do
    out=${run%%:*}
    pid=${run#*:}
    pid=${pid%%:*}
    wait "$pid" || true
    echo "ci: $out took $(( $(stat -c %Y "build/ci/$out.log") - ${run##*:} )) s"
    judge "$out"
done

step "done"
