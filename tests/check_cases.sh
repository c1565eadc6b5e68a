#!/bin/bash
# Own checks on their fault cases

set -u
cd "$(dirname "$0")/.."
log_dir=build/checks/cases
mkdir -p $log_dir
passed=0
failed=0
patterns=("$@")
not_selected=()

# Select a case by the patterns given as arguments, such as 'bench_*', or every case without any
selected() {
    local pattern
    [ ${#patterns[@]} -eq 0 ] && return 0
    for pattern in "${patterns[@]}"; do
        [[ $1 == $pattern ]] && return 0
    done
    return 1
}

# Run one check on a fault case and require its own failure message
expect_failure() {
    local name=$1 message=$2
    shift 2
    if ! selected "$name"; then
        not_selected+=("$name")
        return
    fi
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

# Build the earlier releases' sources, which the checks of release 1.0 and 1.1 read
echo "== release-source"
if ! make --no-print-directory release-source > $log_dir/release_source.log 2>&1; then
    echo "   release-source failed, see $log_dir/release_source.log"
    failed=$((failed + 1))
fi

expect_failure scan_shift "scan_shift: FAIL issue_lane, 1 of 1 chains wrong" \
    scan-shift LEVEL=issue_lane SCAN_EDITS=tests/cases/scan_shift_bad/issue_lane.edits
expect_failure xprop "reset_xprop: FAIL" \
    xprop-rtl XPROP_CASE=tests/cases/xprop_bad/core_reset_off.f
expect_failure slvt "slvt: FAIL issue_lane: SLVT share" \
    slvt LEVEL=issue_lane SLVT_EDITS=tests/cases/slvt_bad/issue_lane.edits
expect_failure clock_report "registers get no clock" \
    clock-report LEVEL=issue_lane CLOCK_EDIT=tests/cases/clock_report_bad/lane_edit.tcl
expect_failure clock_report_spare "spare flip-flop spare_0_dff_0 is on the clock net" \
    clock-report LEVEL=issue_lane REVISION=_r11 CLOCK_EDIT=tests/cases/clock_report_bad/spare_on_clock.tcl
expect_failure clock_report_crossing "no setup path from axi_clk to core_clk" \
    clock-report LEVEL=issue_slice REVISION=_r12 CLOCK_SDC=tests/cases/clock_report_bad/crossing_false.sdc
expect_failure flat_timing "could not finish: missing parasitics of issue_lane at slow" \
    flat-timing FLAT_CASE=tests/cases/flat_timing_bad/missing_spef.tcl
expect_failure flat_timing_macro_derate "36 of 36 macro read arcs timed at 1.050 of their delay at slow" \
    flat-timing FLAT_CASE=tests/cases/flat_timing_bad/no_macro_derate.tcl FLAT_RUNS=func:1250
expect_failure macro_pin_markers "1 of 4 markers of M4.W.3 lie off the macros' supply pins" \
    macro-pin-markers MARKER_REPORT=tests/cases/macro_markers_bad/violations.txt
expect_failure sdc_slack "figures differ, 0 sessions missing" \
    sdc-slack LEVEL=issue_lane SDC_EDIT=tests/cases/sdc_slack_bad/lane_port_delay.sed
expect_failure sdc_reasons_no_reason "0 of 4 written exceptions unpaired, 1 of 5 committed exceptions without a reason, 0 of 5 committed exceptions unpaired" \
    sdc-reasons REASONS_COMMITTED=tests/cases/sdc_reasons_bad/no_reason/issue_slice.func.sdc \
    REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written.sdc
expect_failure sdc_reasons_extra "1 of 5 written exceptions unpaired, 0 of 5 committed exceptions without a reason, 0 of 5 committed exceptions unpaired" \
    sdc-reasons REASONS_COMMITTED=constraints/issue_slice.func.sdc \
    REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written_extra.sdc
expect_failure sdc_reasons_missing "0 of 3 written exceptions unpaired, 0 of 5 committed exceptions without a reason, 1 of 5 committed exceptions unpaired" \
    sdc-reasons REASONS_COMMITTED=constraints/issue_slice.func.sdc \
    REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written_missing.sdc
expect_failure sdc_reasons_value "1 of 4 written exceptions unpaired, 0 of 5 committed exceptions without a reason, 1 of 5 committed exceptions unpaired" \
    sdc-reasons REASONS_COMMITTED=constraints/issue_slice.func.sdc \
    REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written_value.sdc
# The spare cases alter a copy of the lane's release 1.1 layout.
expect_failure spare_drop_cluster "row points lie farther than 19.0 um from every cluster" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/drop_cluster.sed
expect_failure spare_swap_kind "spare_2_nand2_1 is a NAND2x2_ASAP7_75t_R, the plan a NAND2x1_ASAP7_75t_R" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/swap_kind.sed
expect_failure spare_under_macro "spare_0_inv_0 stands under u_regfile.u_copy_r0_w2.u_macro" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/under_macro.sed
expect_failure spare_tie_open "spare_0_inv_0/A is on no net, not on the tie net spare_0_tie" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/tie_open.sed

# The used-spare cases give the list of used spare pins that a metal-only change writes.
expect_failure spare_used_output_open "spare_9_inv_0 is used, but its output Y is left open" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/inv_output_open.sed \
    SPARE_USED=tests/cases/spare_check_bad/inv_output_open.rpt
expect_failure spare_used_unlisted "spare_9_tiehi_0 is used in the layout (H on net1), but the list does not name it" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/tiehi_used.sed
expect_failure spare_used_wrong_net "spare_9_tiehi_0/H is on net1, the list has net2" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_EDIT=tests/cases/spare_check_bad/tiehi_used.sed \
    SPARE_USED=tests/cases/spare_check_bad/tiehi_wrong_net.rpt
expect_failure spare_used_no_list "could not finish: no list of used spares tests/cases/spare_check_bad/absent.rpt" \
    spare-check LEVEL=issue_lane REVISION=_r11 SPARE_USED=tests/cases/spare_check_bad/absent.rpt

# The marker case holds a V1.S.4 marker in the die margin, where no cell stands.
expect_failure marker_cells "1 of 3 markers of V1.S.4 have no cell within 0.25 um" \
    marker-cells LEVEL=issue_lane REVISION=_r11 MARKER_CELLS_REPORT=tests/cases/marker_cells_bad/violations.txt
# The revision case gives revision C's period with revision B's pair in both the RTL's and the bench's defines.
expect_failure revision_table "c_as_b.json: SLICE_REVISION is 11, revision C at 1.15 ns needs 12" \
    revision-table REVISION_DESIGNS=tests/cases/revision_table_bad/c_as_b.json
# The digest case records one DEF with a changed digit, so the rebuilt layouts must fail it.
expect_failure cells_touched "of b12's cells touched, over 5%" \
    cells-touched LEVEL=issue_lane TOUCHED_EDIT=tests/cases/cells_touched_bad/all_rvt_to_lvt.sed

# The mask cases alter a copy of revision B's release 1.2 top and compare it with the unchanged DEF.
expect_failure mask_diff_m8 "mask_diff: FAIL, M8 differs outside the allowed layers M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6" \
    mask-diff MASK_FROM=build/issue_slice_833_r12/6_final.def MASK_TO=build/issue_slice_833_r12/6_final.def \
    MASK_EDIT=tests/cases/mask_diff_bad/m8_stripe.sed
expect_failure mask_diff_unparsed "edited.def line 417540: cannot read" \
    mask-diff MASK_FROM=build/issue_slice_833_r12/6_final.def MASK_TO=build/issue_slice_833_r12/6_final.def \
    MASK_EDIT=tests/cases/mask_diff_bad/unparsed_line.sed

expect_failure release_digests "release-digests: FAIL, DEFs differ from tests/cases/release_digests_bad/lane_digit.digests" \
    release-digests RELEASE_DIGESTS=tests/cases/release_digests_bad/lane_digit.digests
expect_failure bench_early_send "monitor: slot sent after a core reset before the cycle after the first credit" \
    bench-run BENCH_ARGS="+test=boot +seed=1 +violate=early_send"
expect_failure bench_tag_reuse "monitor: destination tag sent again before its producer is done" \
    bench-run BENCH_ARGS="+test=reuse +seed=1 +violate=tag_reuse"
expect_failure bench_rob_reuse "monitor: reorder-buffer index sent again before its result word" \
    bench-run BENCH_ARGS="+test=reuse +seed=1 +violate=rob_reuse"
expect_failure bench_unannounced "monitor: destination-only tag never announced" \
    bench-run BENCH_ARGS="+test=reuse +seed=1 +violate=unannounced"
expect_failure bench_lane_prio_swap "res_bus differs from the model (test policy" \
    bench-run BENCH_ARGS="+test=policy +seed=1" BENCH_EDIT=tests/cases/bench_bad/lane_prio_swap.sed
expect_failure bench_lane_policy_early "res_bus differs from the model (test policy" \
    bench-run BENCH_ARGS="+test=policy +seed=1" BENCH_EDIT=tests/cases/bench_bad/lane_policy_early.sed
expect_failure bench_lane_policy_late "res_bus differs from the model (test policy" \
    bench-run BENCH_ARGS="+test=policy +seed=1" BENCH_EDIT=tests/cases/bench_bad/lane_policy_late.sed

expect_failure bench_block_id_core_reset "s_axi_rdata is 00000000, the model expects 5351a102 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_core_reset.sed
expect_failure bench_block_id_write_alias "disp_credit is 4, the model expects 2 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_write_alias.sed
expect_failure bench_block_id_revision_a "s_axi_rdata is 5351a102, the model expects 5351b102 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_833.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_revision_a.sed
expect_failure bench_block_id_major_minor_swap "s_axi_rdata is 5351a201, the model expects 5351a102 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_major_minor_swap.sed
expect_failure bench_block_id_minor_left_at_1 "s_axi_rdata is 5351a101, the model expects 5351a102 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_minor_left_at_1.sed
expect_failure bench_block_id_minor_bit0 "s_axi_rdata is 5351a103, the model expects 5351a102 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_minor_bit0.sed
expect_failure bench_block_id_revision_b "s_axi_rdata is 5351b103, the model expects 5351c103 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_870.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_revision_b.sed
expect_failure bench_block_id_minor_left_at_2 "s_axi_rdata is 5351c102, the model expects 5351c103 (test block_id" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_870.json \
    BENCH_EDIT=tests/cases/bench_bad/block_id_minor_left_at_2.sed

# The define cases give the bench a revision and minor that name no layout, or no minor, which the bench must refuse.
expect_failure bench_block_id_define_revision_d "expected layout revision 13 with minor 3 is none of A (10, 2), B (11, 2) or C (12, 3)" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_870.json \
    BENCH_DEFINES="EXPECTED_REVISION=13"
expect_failure bench_block_id_define_c_minor_2 "expected layout revision 12 with minor 2 is none of A (10, 2), B (11, 2) or C (12, 3)" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_870.json \
    BENCH_DEFINES="EXPECTED_MINOR=2"
expect_failure bench_block_id_define_no_minor "the design description gives the bench no EXPECTED_MINOR" \
    bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DESIGN=designs/issue_slice_870.json \
    BENCH_DEFINES="EXPECTED_MINOR"

# Name the cases left out, and fail a selection that ran none
if [ ${#not_selected[@]} -gt 0 ]; then
    echo "not run, not selected by ${patterns[*]}: ${not_selected[*]}"
fi
if [ $((passed + failed)) -eq 0 ]; then
    echo "no case matches ${patterns[*]}"
    failed=1
fi
echo "$passed passed, $failed failed${not_selected:+, ${#not_selected[@]} skipped}"
[ $failed -eq 0 ]
