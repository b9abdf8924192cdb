#!/usr/bin/env bash
# Whole build and sign-off of release 1.4

# Release 1.3's databases are built first, as its own target builds them, and are the [frozen] start of
# both keybits configurations. Every step runs even when an earlier one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check keybits
export GRADE=1200
results=build/signoff-keybits
rm -rf "$results"
mkdir -p "$results"

flags=${SIGNOFF_FLAGS:-}
lane=build/keybits/mrtf_lane
top=build/keybits/mrtf_top
lane_start=build/g1200/flow/mrtf_lane
own=build/keybits/own-checks
before=build/keybits/before

# Run a step, keep its log and write its outcome to a file of its own.
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== $name started"
    if "$@" > "$results/$name.log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)" | tee "$results/$name.result"
    else
        echo "FAIL $name ($(( $(date +%s) - start )) s)" | tee "$results/$name.result"
    fi
    grep -h -e '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL\|^keybits faults:' \
        -e '^spare check: PASS\|^spare check: FAIL\|^keybits: \|^mask diff: .*changed\|^keybits-equiv\|^keybits check\|^keybits masks\|^keybits top self\|^keybits: the top\|^keybits splice cases\|^Ran [0-9]* test' \
        "$results/$name.log" | tail -8
}

# release 1.3's layouts, views and reference netlists, and the patched copy
step base make keybits-base keybits-src

# the updated kit and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# release 1.3's timing at sign-off, the start of the before-and-after table, beside the stage
{
    step before_lane make keybits-before-lane
    step before_top make keybits-before-top
    step before_flat env FLAT_DIR=$before/flat FLAT_SDC_DIR=constraints/1200 FLAT_LIB_DIR=build/kit/lib/NLDM \
        FLAT_LANE_SIGNOFF=$before/lane FLAT_TOP_SIGNOFF=$before/top \
        FLAT_LANE_DEF=build/spare/mrtf_lane/mrtf_lane.def FLAT_TOP_DEF=build/spare/mrtf_top/mrtf_top.def \
        THREADS=4 scripts/flat_timing.sh
} &

# the patched model and the change's faults in the bench
step model make keybits-model
step faults make keybits-faults

# the stage, its masks and changed endpoints, the spare check and the equivalence of the new netlist
step splice_test make keybits-splice-test
step keybits make keybits
step masks_selftest make keybits-masks-selftest
step top_selftest make keybits-top-selftest
step endpoints make keybits-endpoints
step spare_check make keybits-check
step spare_check_selftest make keybits-check-selftest
step equiv make keybits-equiv

# whole run of the partition, which the top's levels check reads
step lane_signoff make keybits-lane-signoff SIGNOFF_FLAGS="$flags"

# own checks on the keybits layouts and the proof on a bad input, beside the top's whole run
{
    step equiv_selftest make keybits-equiv-selftest
    step floorplan env FLOORPLAN_CHECK_DIR=$own/floorplan FLOORPLAN_LANE_LEF=$top/views/mrtf_lane.lef \
        scripts/check_floorplan.sh eco $lane/mrtf_lane.def build/spare/mrtf_lane/mrtf_lane.def $top/mrtf_top.def
    step floorplan_selftest env FLOORPLAN_CHECK_DIR=$own/floorplan \
        scripts/check_floorplan.sh selftest $lane_start/5_place/5_place.def
    step scan_shift make scan-shift OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step xcheck make xcheck-netlist OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step own_selftest make selftest-own OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step banned make banned-count BANNED_NETLISTS="$lane/mrtf_lane.v $top/mrtf_top.v"
} &
step top_signoff make keybits-top-signoff SIGNOFF_FLAGS="$flags"

# flat timing of both whole runs at 1.2 GHz on the updated kit's Liberty
step flat_timing env FLAT_DIR=build/keybits/flat FLAT_SDC_DIR=constraints/1200 FLAT_LIB_DIR=build/kit/lib/NLDM \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_keybits FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_keybits \
    FLAT_LANE_DEF=$lane/mrtf_lane.def FLAT_TOP_DEF=$top/mrtf_top.def THREADS=4 scripts/flat_timing.sh
step flat_selftest make flat-timing-selftest FLAT_DIR=build/keybits/flat \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_keybits FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_keybits
wait

# the worst paths before and after the change, at each level and flat
step paths make keybits-paths

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff-keybits failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
