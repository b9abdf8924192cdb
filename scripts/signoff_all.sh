#!/usr/bin/env bash
# Whole build and sign-off of every level

# Rebuilds both levels to GDS before and after the kit update ECO (stages whose
# inputs are unchanged are kept), runs the sign-off command on the four
# configurations, one whole run at a time, and the project's own checks on
# the final layouts of both. Every step runs even when an earlier one failed;
# the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== $name"
    if "$@" > "build/signoff-all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
    fi
    grep -h '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL' "build/signoff-all/$name.log" | tail -8
}

# before the ECO: sign-off of each level, then the own checks on the final layouts
step lane_signoff make lane-signoff
step top_signoff make top-signoff
step lane_checks make lane-checks
step floorplan make check-floorplan
step scan_shift make scan-shift SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
step xcheck make xcheck SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
step own_selftest make selftest-own
step flat_timing make flat-timing FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane FLAT_TOP_SIGNOFF=build/signoff/mrtf_top
step flat_selftest make flat-timing-selftest FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane FLAT_TOP_SIGNOFF=build/signoff/mrtf_top
step banned_before make banned-count BANNED_NETLISTS="build/flow/mrtf_lane/8_final/8_final.v build/flow-top/11_final.v"

# the kit update and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# after the ECO: sign-off of each level on the updated kit, then the same own checks
step lane_eco_signoff make lane-eco-signoff
step top_eco_signoff make top-eco-signoff
step floorplan_eco make check-floorplan-eco
step scan_shift_eco make scan-shift OWN_BUILD=build/own-checks-eco \
    SCAN_LANE_NETLIST=build/eco/mrtf_lane/mrtf_lane.v SCAN_TOP_DB=build/eco/mrtf_top/mrtf_top.odb
step xcheck_eco make xcheck OWN_BUILD=build/own-checks-eco \
    SCAN_LANE_NETLIST=build/eco/mrtf_lane/mrtf_lane.v SCAN_TOP_DB=build/eco/mrtf_top/mrtf_top.odb
step flat_timing_eco env FLAT_LIB_DIR=build/kit/lib/NLDM make flat-timing FLAT_DIR=build/flat-eco \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_eco FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_eco
step banned_after make banned-count

echo "signoff failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
