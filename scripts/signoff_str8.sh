#!/usr/bin/env bash
# Whole build and sign-off of release 1.2

# Release 1.0's databases are not built, because the [frozen] start of both configurations is release 1.1's
# final DEF. Every step runs even when an earlier one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check str8
export GRADE=1200
results=build/signoff-str8
rm -rf "$results"
mkdir -p "$results"

flags=${SIGNOFF_FLAGS:-}
lane=build/str8/eco/mrtf_lane
top=build/str8/eco/mrtf_top
lane_start=build/g1200/flow/mrtf_lane
own=build/str8/own-checks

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
    grep -h -e '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL' \
        -e '^str8 mutants:\|^str8-equiv\|^Ran [0-9]* test' "$results/$name.log" | tail -8
}

# The mutation check must end with every mutant caught, and at least one made.
mutants() {
    local log=$results/str8_mutants.txt
    scripts/str8_mutants.sh 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^str8 mutants: ([1-9][0-9]*) of \1 caught$' \
        || { echo "str8 mutants: the last line is not 'str8 mutants: N of N caught'"; return 1; }
}

# release 1.1's layouts, which the ECO starts from
step base make str8-base

# the updated kit and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# the patched sources: model tests and the mutation check of the change
step str8_model make str8-model
step str8_mutants mutants

# ECO of both levels and their equivalence with the patched RTL
step eco make str8-eco
step equiv make str8-equiv
step equiv_selftest make str8-equiv-selftest

# whole run of the partition, which the top's levels check reads
step lane_signoff make str8-lane-signoff SIGNOFF_FLAGS="$flags"

# own checks on the ECO layouts, beside the top's whole run
{
    step floorplan env FLOORPLAN_CHECK_DIR=$own/floorplan FLOORPLAN_LANE_LEF=$top/views/mrtf_lane.lef \
        scripts/check_floorplan.sh eco $lane/mrtf_lane.def $lane_start/8_final/8_final.def $top/mrtf_top.def
    step floorplan_selftest env FLOORPLAN_CHECK_DIR=$own/floorplan \
        scripts/check_floorplan.sh selftest $lane_start/5_place/5_place.def
    step scan_shift make scan-shift OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step xcheck make xcheck-netlist OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step own_selftest make selftest-own OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step banned make banned-count BANNED_NETLISTS="$lane/mrtf_lane.v $top/mrtf_top.v"
} &
step top_signoff make str8-top-signoff SIGNOFF_FLAGS="$flags"

# flat timing of both whole runs at 1.2 GHz on the updated kit's Liberty
# The script is called without make, whose flat-timing target names release 1.1's final DEFs for the
# check that a layout is not newer than its run.
step flat_timing env FLAT_DIR=build/str8/flat FLAT_SDC_DIR=constraints/1200 FLAT_LIB_DIR=build/kit/lib/NLDM \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_str8 FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_str8 \
    FLAT_LANE_DEF=$lane/mrtf_lane.def FLAT_TOP_DEF=$top/mrtf_top.def THREADS=4 scripts/flat_timing.sh
step flat_selftest make flat-timing-selftest FLAT_DIR=build/str8/flat \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_str8 FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_str8
wait

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff-str8 failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
