#!/usr/bin/env bash
# Flat timing by mode and corner

# Each level's netlist and parasitics are taken from one sign-off run, so that their names agree, and are
# copied first, so that every session times the same layouts while the runs go on. Each mode and corner
# is timed in a session of its own. The last line counts the sessions.
set -uo pipefail
cd "$(dirname "$0")/.."

sta_command=${STA:-sta}
threads=${THREADS:-4}
out_dir=${FLAT_DIR:-build/flat}
modes=${FLAT_MODES:-"func shift"}
corners=${FLAT_CORNERS:-"SS FF"}
sdc_dir=${FLAT_SDC_DIR:-constraints}
lane_signoff=${FLAT_LANE_SIGNOFF:-build/signoff/mrtf_lane}
top_signoff=${FLAT_TOP_SIGNOFF:-build/signoff/top_timing}
inputs=$out_dir/inputs

# copy the layouts of both levels
rm -rf "$inputs"
mkdir -p "$inputs"
copy() {
    if [ -r "$1" ]; then
        cp "$1" "$2" && echo "flat: $2 from $1, $(date -r "$1" '+%F %T')"
    else
        echo "flat: $1 is missing"
    fi
}
copy "${FLAT_LANE_NETLIST:-$lane_signoff/layout/final.v}" "$inputs/mrtf_lane.v"
copy "${FLAT_TOP_NETLIST:-$top_signoff/layout/final.v}" "$inputs/mrtf_top.v"
for corner in $corners; do
    copy "$lane_signoff/parasitics/$corner.spef" "$inputs/mrtf_lane_$corner.spef"
    copy "$top_signoff/parasitics/$corner.spef" "$inputs/mrtf_top_$corner.spef"
done

# note a final layout that is newer than its sign-off run
for pair in "${FLAT_LANE_DEF:-build/flow/mrtf_lane/8_final/8_final.def} $lane_signoff" "${FLAT_TOP_DEF:-build/flow-top/11_final.def} $top_signoff"; do
    set -- $pair
    if [ -e "$1" ] && [ -e "$2/parasitics" ] && [ "$1" -nt "$2/parasitics" ]; then
        echo "flat: note: $1 is newer than the sign-off run in $2, which is what is timed here"
    fi
done

passed=0
failed=0

# time each mode and corner
for mode in $modes; do
    for corner in $corners; do
        run_dir=$out_dir/${mode}_$corner
        mkdir -p "$run_dir"
        echo "flat: $mode $corner running, log in $run_dir/run.log"
        start=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$run_dir FLAT_SDC=$sdc_dir/mrtf_top_$mode.sdc \
        FLAT_LANE_NETLIST=$inputs/mrtf_lane.v FLAT_TOP_NETLIST=$inputs/mrtf_top.v \
        FLAT_LANE_SPEF=$inputs/mrtf_lane_$corner.spef FLAT_TOP_SPEF=$inputs/mrtf_top_$corner.spef \
            $sta_command -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$run_dir/run.log" 2>&1
        status=$?
        grep '^flat:   \|^flat: clock\|^flat: .* classes\|unlinked\|unannotated nets' "$run_dir/run.log"
        echo "flat: $mode $corner took $(( $(date +%s) - start )) s"

        # judge the session by its exit code and its own verdict
        result=$(grep "^flat $mode $corner: " "$run_dir/run.log" | tail -1)
        if [ -z "$result" ]; then
            result="flat $mode $corner: not timed: FAIL (the session stopped, exit $status)"
            tail -5 "$run_dir/run.log"
        fi
        echo "$result"
        if [ "$status" -eq 0 ] && [ "${result%: PASS}" != "$result" ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

echo "flat timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
