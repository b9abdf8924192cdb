#!/usr/bin/env bash
# Whole build and sign-off of every level

# Rebuilds both levels to GDS (stages whose inputs are unchanged are kept),
# runs the sign-off command on the partition and then the top, one whole run
# at a time, and the project's own checks on the final layouts. Every step
# runs even when an earlier one failed; the last line counts them.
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
    grep -h '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL' "build/signoff-all/$name.log" | tail -8
}

# sign-off of each level
step lane_signoff make lane-signoff
step top_signoff make top-signoff

# the project's own checks on the final layouts
step lane_checks make lane-checks
step floorplan make check-floorplan
step scan_shift make scan-shift SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
step xcheck make xcheck SCAN_LANE_NETLIST=build/flow/mrtf_lane/8_final/8_final.v SCAN_TOP_DB=build/flow-top/11_final.odb
step own_selftest make selftest-own
step flat_timing make flat-timing FLAT_TOP_SIGNOFF=build/signoff/mrtf_top

echo "signoff failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
