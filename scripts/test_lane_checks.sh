#!/usr/bin/env bash
# Self-test of the placement checks

# The checks must pass on the flow's constraints and fail on each bad input in
# tests/cases/lane_checks, naming the check that caught it. GRADE and SDC_DIR pick the grade, as make does.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/check/lane_checks${GRADE:+_$GRADE}
mkdir -p "$log_dir"
passed=0
failed=0
expect() {
    local sdc=$1 outcome=$2 words=$3
    local log=$log_dir/selftest_$(basename "$sdc" .sdc).log
    if LANE_CHECK_SDC=$sdc make -s lane-checks-run > "$log" 2>&1; then result=pass; else result=fail; fi
    if [ "$result" = "$outcome" ] && grep -q "$words" "$log"; then
        passed=$((passed + 1))
        echo "self-test $(basename "$sdc"): $result as expected"
    else
        failed=$((failed + 1))
        echo "self-test $(basename "$sdc"): $result, expected $outcome with '$words'"
    fi
}
expect "${SDC_DIR:-constraints}/mrtf_lane_flow.sdc" pass "lane checks at 5_place: 0 failed"
expect tests/cases/lane_checks/unmatched.sdc fail "FAIL read_sdc printed"
expect tests/cases/lane_checks/unconstrained.sdc fail "ports have an unconstrained path"
echo "lane checks self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
