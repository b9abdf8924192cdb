#!/usr/bin/env bash
# Floorplan check

set -uo pipefail
cd "$(dirname "$0")/.."

OPENROAD="${OPENROAD:-openroad}"
CHECK_DIR="${FLOORPLAN_CHECK_DIR:-build/check}"
LANE_DEF="build/flow/mrtf_lane/5_place/5_place.def"
TOP_DEF="build/flow-top/7_place.def"

# Run the check on one DEF, keep the full log and print the check lines.
run_check() {
    local level="$1" def="$2" log="$3"
    mkdir -p "$(dirname "$log")"
    FLOORPLAN_LEVEL="$level" FLOORPLAN_DEF="$def" \
        "$OPENROAD" -no_splash -exit scripts/check_floorplan.tcl >"$log" 2>&1
    local status=$?
    grep -v '^\[INFO' "$log"
    # A run that dies before its summary line has not checked everything.
    if ! grep -q '^floorplan check: [0-9]* passed, [0-9]* failed$' "$log"; then
        echo "floorplan check: no summary in $log"
        [ "$status" -ne 0 ] || status=1
    fi
    return "$status"
}

selftest() {
    local good="${1:-$LANE_DEF}" passed=0 failed=0 faults=0
    local bad_dir="$CHECK_DIR/selftest"

    # take a copy of the good DEF, then write the bad ones from it
    rm -rf "$bad_dir"
    mkdir -p "$bad_dir"
    if ! cp "$good" "$bad_dir/good.def"; then
        echo "floorplan check self-test: 0 passed, 1 failed"
        return 1
    fi
    echo "self-test: good $good"
    good="$bad_dir/good.def"

    # The spare copies take the cell sizes from the same kit LEFs that the check reads.
    local lef="${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/lef"
    if ! python3 scripts/make_bad_floorplan.py "$good" "$bad_dir" \
        "$lef"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "$lef/${FLOORPLAN_SRAM:-fakeram_256x64}.lef"; then
        echo "floorplan check self-test: 0 passed, 1 failed"
        return 1
    fi

    # the good DEF must pass
    if run_check lane "$good" "$bad_dir/good.log" >/dev/null; then
        echo "self-test good: PASS"
        passed=$((passed + 1))
    else
        echo "self-test good: FAIL $(grep -m1 ': FAIL' "$bad_dir/good.log")"
        failed=$((failed + 1))
    fi

    # the good DEF with one tied spare flop must pass, with the flop counted
    local spare_line=""
    if run_check lane "$bad_dir/good_spare.def" "$bad_dir/good_spare.log" >/dev/null \
        && spare_line=$(grep -m1 '^check spare_flops: PASS [1-9]' "$bad_dir/good_spare.log"); then
        echo "self-test good_spare: PASS ($spare_line)"
        passed=$((passed + 1))
    else
        echo "self-test good_spare: FAIL $(grep -m1 ': FAIL\|^check spare_flops' "$bad_dir/good_spare.log")"
        failed=$((failed + 1))
    fi

    # each bad DEF must fail on its own check
    while read -r fault check _; do
        case "$fault" in ''|'#'*) continue ;; esac
        faults=$((faults + 1))
        local log="$bad_dir/$fault.log"
        run_check lane "$bad_dir/$fault.def" "$log" >/dev/null
        local status=$?
        local line
        line=$(grep -m1 "^check $check: FAIL" "$log")
        if [ "$status" -ne 0 ] && [ -n "$line" ]; then
            echo "self-test $fault: PASS ($line)"
            passed=$((passed + 1))
        else
            echo "self-test $fault: FAIL exit $status, no failure of check $check (log $log)"
            failed=$((failed + 1))
        fi
    done <tests/cases/floorplan/faults.txt
    if [ "$faults" -eq 0 ]; then
        echo "self-test: no faults listed"
        failed=$((failed + 1))
    fi

    echo "floorplan check self-test: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

case "${1:-}" in
    lane)
        run_check lane "${2:-$LANE_DEF}" "$CHECK_DIR/lane.log" ;;
    top)
        run_check top "${2:-$TOP_DEF}" "$CHECK_DIR/top.log" ;;
    eco)
        # The ECO starts from the routed layout, so its utilization is held to within one point of the start's
        # rather than to the placement target.
        run_check lane "$3" "$CHECK_DIR/eco_start.log" > /dev/null
        start=$(sed -n 's/^check utilization: PASS \([0-9.]*\)%.*/\1/p; s/^check utilization: FAIL \([0-9.]*\)%.*/\1/p' "$CHECK_DIR/eco_start.log")
        if [ -z "$start" ]; then
            echo "floorplan check: no utilization figure for the start layout $3"
            exit 1
        fi
        echo "floorplan check: start layout $3 at $start% utilization"
        FLOORPLAN_UTILIZATION="$start 1.0" run_check lane "$2" "$CHECK_DIR/eco_lane.log" || status=1
        run_check top "$4" "$CHECK_DIR/eco_top.log" || status=1
        exit "${status:-0}" ;;
    selftest)
        selftest "${2:-}" ;;
    *)
        echo "usage: $0 lane|top [DEF] | eco LANE_DEF START_LANE_DEF TOP_DEF | selftest [GOOD_DEF]" >&2
        exit 2 ;;
esac
