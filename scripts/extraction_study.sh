#!/bin/bash
# Extraction study of one layout

set -u
cd "$(dirname "$0")/.."

# Take the router's shell from the caller, as the PNR command of tools/tools.mk
: "${PNR:?set PNR to the router command of tools/tools.mk}"
layout=${STUDY_LAYOUT:?set STUDY_LAYOUT to the build folder of the layout}
run=${STUDY_SIGNOFF:?set STUDY_SIGNOFF to the sign-off timing run of the layout}
sdc=${STUDY_SDC:?set STUDY_SDC to the functional constraints of that run}
out=${STUDY_DIR:-build/rcx}
every=${STUDY_EVERY:-20}
jobs=${STUDY_JOBS:-3}
lef_dir=$FLOW_HOME/platforms/asap7/lef
tech_lef=$lef_dir/asap7_tech_1x_201209.lef
def=$layout/6_final.def
mkdir -p $out/sweep $out/path

say() {
    echo "extraction_study: $*"
}

fail() {
    say "FAIL $*"
    exit 1
}

# Check the inputs
for file in $def $layout/6_final.spef $run/parasitics/SS.spef $run/timing/func/SS/sta.tcl $run/layout/final.odb $sdc; do
    [ -s $file ] || fail "missing $file"
done

# Compare the two files as made
python3 scripts/spef_compare.py totals $layout/6_final.spef $run/parasitics/SS.spef > $out/made.totals.txt \
    || fail "totals of the files as made"
python3 scripts/spef_compare.py layers $layout/6_final.spef $run/parasitics/SS.spef --def $def --lef $tech_lef \
    > $out/made.layers.txt || fail "layers of the files as made"
say "compared the files as made"

# Write the test layouts, the cell LEFs without obstructions and the sparse copies
python3 scripts/rcx_cases.py write $out/cases.def --cells-from $def || fail "test layouts"
python3 scripts/rcx_cases.py hollow $out/lef_hollow $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    || fail "cell LEFs without obstructions"
for offset in $(seq 0 $((every - 1))); do
    python3 scripts/rcx_cases.py variant $def $out/sweep/nogrid_$offset.def --every $every --offset $offset \
        --no-power-routing > /dev/null || fail "sparse copy $offset"
    python3 scripts/rcx_cases.py variant $def $out/sweep/grid_$offset.def --every $every --offset $offset \
        > /dev/null || fail "sparse copy $offset"
done
say "wrote $((2 * every)) sparse copies"

# List the jobs: both extractions of a DEF with a cell LEF folder, or one path on both files as made
{
    echo "extract whole $def $lef_dir"
    echo "extract whole_hollow $def $out/lef_hollow"
    echo "extract cases $out/cases.def $lef_dir"
    echo "extract cases_hollow $out/cases.def $out/lef_hollow"
    for offset in $(seq 0 $((every - 1))); do
        echo "extract sweep/bare_$offset $out/sweep/nogrid_$offset.def $out/lef_hollow"
        echo "extract sweep/cells_$offset $out/sweep/nogrid_$offset.def $lef_dir"
        echo "extract sweep/grid_$offset $out/sweep/grid_$offset.def $lef_dir"
    done
    echo 'path r0 r0_data[135]$_DFF_P_/CLK r0_data[245]$_DFF_P_/D'
    echo 'path select g_lane[3].select_a[1]$_DFF_P_/CLK r0_data[228]$_DFF_P_/D'
} > $out/jobs.txt

job() {
    local kind=$1 name=$2
    if [ $kind = extract ]; then
        local layout_def=$3 cells=$4
        RCX_STYLE=flow RCX_DEF=$layout_def RCX_CELL_LEF_DIR=$cells RCX_SPEF=$out/$name.flow.spef \
            $PNR -threads 1 -no_splash -exit scripts/rcx_extract.tcl > $out/$name.flow.log 2>&1 \
            || { echo "extraction_study: FAIL flow extraction of $name, see $out/$name.flow.log"; return 1; }
        RCX_STYLE=signoff RCX_DEF=$layout_def RCX_CELL_LEF_DIR=$cells RCX_SPEF=$out/$name.signoff.spef \
            openroad -threads 1 -no_splash -exit scripts/rcx_extract.tcl > $out/$name.signoff.log 2>&1 \
            || { echo "extraction_study: FAIL sign-off extraction of $name, see $out/$name.signoff.log"; return 1; }
    else
        PATH_RUN=$run PATH_OUT=$out/path/$name PATH_SDC=$sdc PATH_FROM=$3 PATH_TO=$4 \
            PATH_SPEF_SIGNOFF=$run/parasitics/SS.spef PATH_SPEF_FLOW=$layout/6_final.spef \
            openroad -threads 1 -no_splash -exit scripts/path_stages.tcl > $out/path/$name.log 2>&1 \
            || { echo "extraction_study: FAIL path $name, see $out/path/$name.log"; return 1; }
    fi
    echo "extraction_study: $kind $name done"
}
export -f job
export out run sdc layout PNR
xargs -P $jobs -L 1 bash -c 'job "$@"' _ < $out/jobs.txt || fail "a job failed"

# Check that both extractions made again from the DEF equal the files as made
python3 scripts/spef_compare.py --first-name again --second-name made totals $out/whole.flow.spef \
    $layout/6_final.spef > $out/again.flow.txt || fail "flow extraction made again"
python3 scripts/spef_compare.py --first-name again --second-name made totals $out/whole.signoff.spef \
    $run/parasitics/SS.spef > $out/again.signoff.txt || fail "sign-off extraction made again"
for style in flow signoff; do
    [ $(grep -cE '^ *(total capacitance|resistance) .* [+-]0\.0%$' $out/again.$style.txt) -eq 2 ] \
        || fail "the $style extraction made again differs from the file as made, see $out/again.$style.txt"
done
say "both extractions made again equal the files as made"
python3 scripts/spef_compare.py totals $out/whole_hollow.flow.spef $out/whole_hollow.signoff.spef \
    > $out/hollow.totals.txt || fail "totals without obstructions"

# Report the test layouts, with the cells as they are and without their obstructions
for name in cases cases_hollow; do
    python3 scripts/rcx_cases.py report $out/$name.flow.spef $out/$name.signoff.spef > $out/$name.txt \
        || fail "test layout report $name"
done

# Join the sparse copies and report each surroundings
for state in bare cells grid; do
    copy=$([ $state = grid ] && echo grid || echo nogrid)
    for style in flow signoff; do
        python3 scripts/rcx_cases.py merge $out/sweep/$state.$style.tsv --lef $tech_lef \
            --defs $(for offset in $(seq 0 $((every - 1))); do echo $out/sweep/${copy}_$offset.def; done) \
            --spefs $(for offset in $(seq 0 $((every - 1))); do echo $out/sweep/${state}_$offset.$style.spef; done) \
            > $out/sweep/$state.$style.log || fail "joining $state $style"
    done
    python3 scripts/spef_compare.py totals $out/sweep/$state.flow.tsv $out/sweep/$state.signoff.tsv \
        > $out/sweep.$state.totals.txt || fail "totals of $state"
    python3 scripts/spef_compare.py layers $out/sweep/$state.flow.tsv $out/sweep/$state.signoff.tsv --def $def \
        --lef $tech_lef > $out/sweep.$state.layers.txt || fail "layers of $state"
done

# Report the paths' stages
for name in r0 select; do
    python3 scripts/spef_compare.py stages $out/path/$name/path.flow.rpt $out/path/$name/path.signoff.rpt \
        > $out/path.$name.txt || fail "stages of $name"
    grep '^path_stages: [a-z]*:' $out/path/$name.log
done
say "done, reports in $out"
