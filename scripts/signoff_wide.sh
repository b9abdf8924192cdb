#!/usr/bin/env bash
# Whole build and sign-off of release 1.6

# Release 1.5's layouts are built first, as its own target builds them: they are the [frozen] start of both
# configurations and the base of every table. Every step runs even when an earlier one failed, and the last
# line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check wide
results=build/signoff-wide
rm -rf "$results"
mkdir -p "$results"

flags=${SIGNOFF_FLAGS:-}
lane=build/wide/spare/mrtf_lane
top=build/wide/mrtf_top
base_lane=build/lp/spare/mrtf_lane
base_top=build/lp/mrtf_top
own=build/wide/own-checks
before=build/wide/before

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
    grep -h -e '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL\|^wide faults:' \
        -e '^spare check: PASS\|^spare check: FAIL\|^wide: \|^wide-equiv\|^clock bench\|^clock table: PASS\|^clock table: FAIL\|^wide clock\|^power table\|^Ran [0-9]* test' \
        "$results/$name.log" | tail -8
}

# release 1.5's layouts and views, the top's reference netlist, and release 1.6's patched copy
step base make lp lp-top-odb keybits-ref wide-src

# the updated kit and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# release 1.5's timing and power on lane 7's activity, beside the build
{
    step before_lane make wide-before-lane
    step before_top make wide-before-top
    step before_flat env FLAT_DIR=$before/flat FLAT_SDC_DIR=constraints/1200 FLAT_LIB_DIR=build/kit/lib/NLDM \
        FLAT_LANE_SIGNOFF=$before/lane FLAT_TOP_SIGNOFF=$before/top \
        FLAT_LANE_DEF=$base_lane/mrtf_lane.def FLAT_TOP_DEF=$base_top/mrtf_top.def \
        THREADS=4 scripts/flat_timing.sh
} &

# the change in the RTL: the SRAM clock bench and the faults of the change
step clock_bench_rtl make wide-clock-bench-rtl
step faults make wide-faults

# the build, the clock report, the spare check and the proofs
step wide make wide wide-top-odb
step clock_bench_netlist make wide-clock-bench
step clock_report make wide-clock-report
step clock_report_selftest make wide-clock-report-selftest
step spare_check make wide-check
step spare_check_selftest make wide-check-selftest
step equiv make wide-equiv

# whole run of the partition, which the top's levels check reads, and its drop at full probe rate
step lane_signoff make wide-lane-signoff SIGNOFF_FLAGS="$flags"
step lane_drop make wide-lane-drop

# own checks on release 1.6's layouts and the proofs of the RTL, beside the top's whole run
# The top's layout is release 1.5's byte for byte, so its floorplan is checked as release 1.5's run did.
{
    step equiv_rtl make wide-equiv-rtl
    step equiv_selftest make wide-equiv-selftest
    step floorplan make wide-check-floorplan
    step floorplan_top env FLOORPLAN_CHECK_DIR=$own/floorplan FLOORPLAN_LANE_LEF=$top/views/mrtf_lane.lef \
        scripts/check_floorplan.sh top $top/mrtf_top.def
    step floorplan_selftest make wide-check-floorplan-selftest
    step scan_shift make wide-scan-shift
    step xcheck make wide-xcheck
    step own_selftest make wide-selftest-own
    step banned make banned-count BANNED_NETLISTS="$lane/mrtf_lane.v $top/mrtf_top.v"
} &
step top_signoff make wide-top-signoff SIGNOFF_FLAGS="$flags"
step top_drop make wide-top-drop

# flat timing of both whole runs at 1.2 GHz on the updated kit's Liberty, with release 1.6's top constraints
# and its two SRAMs a lane
flat_sram="FLAT_SRAM=fakeram7_256x256 FLAT_LANE_SRAMS=2"
step flat_timing env FLAT_DIR=build/wide/flat FLAT_SDC_DIR=constraints/wide FLAT_LIB_DIR=build/kit/lib/NLDM $flat_sram \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_wide FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_wide \
    FLAT_LANE_DEF=$lane/mrtf_lane.def FLAT_TOP_DEF=$top/mrtf_top.def THREADS=4 scripts/flat_timing.sh
step flat_selftest make flat-timing-selftest FLAT_DIR=build/wide/flat FLAT_SDC_DIR=constraints/wide \
    FLAT_LIB_DIR=build/kit/lib/NLDM $flat_sram FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_wide \
    FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_wide
wait

# the power and timing tables against release 1.5
step tables make wide-tables

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff-wide failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
