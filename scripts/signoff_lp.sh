#!/usr/bin/env bash
# Whole build and sign-off of release 1.5

# Both levels are built from synthesis. Release 1.1's layouts are built first by the same stages: they are
# the [frozen] start of both configurations. Every step runs even when an earlier one failed, and the last
# line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/run_space.sh
space_check lp
results=build/signoff-lp
rm -rf "$results"
mkdir -p "$results"

flags=${SIGNOFF_FLAGS:-}
lane=build/lp/spare/mrtf_lane
top=build/lp/mrtf_top
own=build/lp/own-checks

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
    grep -h -e '^SIGNOFF\|passed, \|^check.*FAIL\|^flat .*FAIL\|^banned cells: .*total\|^kit.*FAIL\|^lp faults:' \
        -e '^spare check: PASS\|^spare check: FAIL\|^lp: \|^lp-equiv\|^clock bench\|^clock table: PASS\|^clock table: FAIL\|^lp clock\|^power table\|^Ran [0-9]* test\|^repair bench\|^sram paths' \
        "$results/$name.log" | tail -8
}

# release 1.1's layouts and release 1.5's patched copy
step start make lp-start lp-src

# the updated kit and its checks
step kit_test make kit-test
step kit_selftest make kit-selftest
step banned_selftest make banned-count-selftest

# the change in the RTL: the SRAM clock bench, the faults of the gating and the bench's own cases
step clock_bench_rtl make lp-clock-bench-rtl
step faults make lp-faults
step repair_cases make lp-repair-cases

# the build, the spare check and the proofs
step lp make lp
step clock_bench_netlist make lp-clock-bench-netlist
step clock_bench_selftest make lp-clock-bench-selftest
step spare_check make lp-check
step spare_check_selftest make lp-check-selftest
step equiv make lp-equiv

# whole run of the partition, which the top's levels check reads, and its drop at full probe rate
step lane_signoff make lp-lane-signoff SIGNOFF_FLAGS="$flags"
step lane_drop make lp-lane-drop

# the SRAM input paths of that run at every corner, with the SRAM's checks derated, and the report's self-test
step sram_paths make lp-sram-paths
step sram_paths_selftest make lp-sram-paths-selftest

# own checks on release 1.5's layouts and the proofs of the RTL, beside the top's whole run
{
    step floorplan_lane env FLOORPLAN_CHECK_DIR=$own/floorplan \
        scripts/check_floorplan.sh lane build/lp/flow/mrtf_lane/5_place/5_place.def
    step floorplan_top env FLOORPLAN_CHECK_DIR=$own/floorplan FLOORPLAN_LANE_LEF=build/lp/flow-top/views/mrtf_lane.lef \
        scripts/check_floorplan.sh top build/lp/flow-top/7_place.def
    step floorplan_selftest env FLOORPLAN_CHECK_DIR=$own/floorplan \
        scripts/check_floorplan.sh selftest build/lp/flow/mrtf_lane/5_place/5_place.def
    step scan_shift make scan-shift OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step xcheck make xcheck-netlist OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step own_selftest make selftest-own OWN_BUILD=$own SCAN_LANE_NETLIST=$lane/mrtf_lane.v SCAN_TOP_DB=$top/mrtf_top.odb
    step banned make banned-count BANNED_NETLISTS="$lane/mrtf_lane.v $top/mrtf_top.v"
} &
step top_signoff make lp-top-signoff SIGNOFF_FLAGS="$flags"
step top_drop make lp-top-drop

# flat timing of both whole runs at 1.2 GHz on the updated kit's Liberty
step flat_timing env FLAT_DIR=build/lp/flat FLAT_SDC_DIR=constraints/lp FLAT_LIB_DIR=build/kit/lib/NLDM \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_lp FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_lp \
    FLAT_LANE_DEF=$lane/mrtf_lane.def FLAT_TOP_DEF=$top/mrtf_top.def THREADS=4 scripts/flat_timing.sh
step flat_selftest make flat-timing-selftest FLAT_DIR=build/lp/flat FLAT_SDC_DIR=constraints/lp \
    FLAT_LANE_SIGNOFF=build/signoff/mrtf_lane_lp FLAT_TOP_SIGNOFF=build/signoff/mrtf_top_lp
wait

# count the outcomes
passed=$(cat "$results"/*.result | grep -c '^PASS')
failed=$(cat "$results"/*.result | grep -c '^FAIL')
echo "signoff-lp failures: $(grep -l '^FAIL' "$results"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
space_report
[ "$failed" -eq 0 ]
