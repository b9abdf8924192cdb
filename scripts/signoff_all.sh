#!/usr/bin/env bash
# Whole build and sign-off of every level

# Rebuilds both levels to GDS before and after the kit update ECO (stages whose
# inputs are unchanged are kept), runs the sign-off command on the four
# configurations, one whole run at a time, and the project's own checks on
# the final layouts of both. The own checks of a layout run beside the next
# sign-off run, once their inputs are written. Every step runs even when an
# earlier one failed; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check 1066
results=build/signoff-all
rm -rf "$results"
mkdir -p "$results"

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

# before the ECO: sign-off of each level
step lane_signoff make lane-signoff
step top_signoff make top-signoff

# before the ECO: the own checks on the final layouts, beside the ECO
{
    step lane_checks make lane-checks
    step floorplan make check-floorplan
    step scan_shift make scan-shift SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
    step xcheck make xcheck SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
    step own_selftest make selftest-own
    step banned_before make banned-count BANNED_NETLISTS="build/flow/mrtf_lane/8_final/8_final.v build/flow-top/11_final.v"
} &
{
    step flat_timing make flat-timing FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane FLAT_TOP_SIGNOFF=build/signoff/mrtf_top
    step flat_selftest make flat-timing-selftest FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane FLAT_TOP_SIGNOFF=build/signoff/mrtf_top
} &

# the kit update and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# after the ECO: sign-off of each level on the updated kit
step lane_eco_signoff make lane-eco-signoff
step top_eco_signoff make top-eco-signoff

# after the ECO: the same own checks
step floorplan_eco make check-floorplan-eco
step banned_after make banned-count
step scan_shift_eco make scan-shift OWN_BUILD=build/own-checks-eco \
    SCAN_LANE_NETLIST=build/eco/mrtf_lane/mrtf_lane.v SCAN_TOP_DB=build/eco/mrtf_top/mrtf_top.odb
step xcheck_eco make xcheck OWN_BUILD=build/own-checks-eco \
    SCAN_LANE_NETLIST=build/eco/mrtf_lane/mrtf_lane.v SCAN_TOP_DB=build/eco/mrtf_top/mrtf_top.odb
step flat_timing_eco env FLAT_LIB_DIR=build/kit/lib/NLDM make flat-timing FLAT_DIR=build/flat-eco \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_eco FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_eco
wait

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
