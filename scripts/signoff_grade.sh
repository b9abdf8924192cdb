#!/usr/bin/env bash
# Whole build and sign-off of the 1.2 GHz grade

# Builds release 1.0's start databases (the partition's floorplan and the top's placement, which the grade's
# [frozen] tables compare against), rebuilds both levels of the grade to GDS on the updated kit (stages
# whose inputs are unchanged are kept), runs the sign-off command on the grade's two configurations, one
# whole run at a time, and the project's own checks on the grade's final layouts. The own checks run beside
# the top's sign-off run once their inputs are written. Every step runs even when an earlier one failed;
# the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check 1200
export GRADE=1200
results=build/signoff-1200
rm -rf "$results"
mkdir -p "$results"

lane=build/g1200/flow/mrtf_lane
top=build/g1200/flow-top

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
    grep -h '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL' "$results/$name.log" | tail -8
}

# release 1.0's start databases, built as release 1.0 builds them
step start env -u GRADE make top-place

# the updated kit, which the grade is built on, and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# sign-off of each level, the partition first, since the top's levels check reads its run
step lane_signoff make lane-signoff
step top_gds make top-gds

# the own checks on the final layouts, beside the top's sign-off run
{
    step lane_checks make lane-checks
    step floorplan make check-floorplan
    step scan_shift make scan-shift SCAN_LANE_NETLIST=$lane/8_final/8_final.v SCAN_TOP_DB=$top/11_final.odb
    step xcheck make xcheck SCAN_LANE_NETLIST=$lane/8_final/8_final.v SCAN_TOP_DB=$top/11_final.odb
    step own_selftest make selftest-own
    step banned make banned-count BANNED_NETLISTS="$lane/8_final/8_final.v $top/11_final.v"
} &
step top_signoff make top-signoff

# flat timing once both runs have written their netlists and parasitics
step flat_timing make flat-timing FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_1200 FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_1200
step flat_selftest make flat-timing-selftest FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_1200 FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_1200
wait

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff-1200 failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
