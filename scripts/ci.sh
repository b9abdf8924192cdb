#!/usr/bin/env bash
# Continuous integration steps

# Each step runs even when an earlier one failed, so that one run shows every
# miss. The last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
        tail -5 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -40 "build/ci/$name.log"
    fi
}

# model and generated cases
step model make model
step cases bash -c 'make cases && git diff --exit-code --stat tests/cases'

# sign-off of the sources: lock, design, bench, coverage and mutants
step signoff_lane signoff run signoff/mrtf_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane
step signoff_top signoff run signoff/mrtf_top.toml --only lock,design,bench --out build/ci/signoff_top

# partition flow through placement, its checks and equivalence
step lane_place make lane-place
step lane_checks make lane-checks
step lane_equiv make lane-equiv
step early_lane make early-lane

# top flow through placement
step top_place make top-place
step early_top make early-top

# floorplan and scan targets
step floorplan make check-floorplan

# scan shift through every chain, and no unknown control output after reset
step own_checks make own-checks

# the updated kit, its check and the banned-cell count, each with its bad inputs
step kit make kit-test kit-selftest banned-count-selftest

# the 1.2 GHz grade on the updated kit: its design descriptions, both levels through placement, the
# partition's checks and equivalence, and the floorplan check
step grade_design bash -c 'signoff run signoff/mrtf_lane_1200.toml --only lock,design --out build/ci/signoff_lane_1200 \
    && signoff run signoff/mrtf_top_1200.toml --only lock,design --out build/ci/signoff_top_1200'
step grade_lane make GRADE=1200 lane-place lane-checks lane-equiv
step grade_top make GRADE=1200 top-place check-floorplan

# the grade's constraints and taps on its placed layouts, by the sign-off command
step grade_early_lane signoff run signoff/mrtf_lane_1200.toml --early build/g1200/flow/mrtf_lane/5_place/5_place.def
step grade_early_top signoff run signoff/mrtf_top_1200.toml --early build/g1200/flow-top/7_place.def

# release 1.2: the patched sources, their model tests, and the bench and RTL checks of the sign-off command
step str8_model make str8-src str8-model
step str8_bench make str8-bench

# release 1.3: the splice cases, and the spare configurations' lock and design parts
step spare_splice make spare-splice-test
step spare_design bash -c 'signoff run signoff/mrtf_lane_spare.toml --only lock,design --out build/ci/signoff_lane_spare \
    && signoff run signoff/mrtf_top_spare.toml --only lock,design --out build/ci/signoff_top_spare'

# release 1.4: the patched model, the keybits configurations' lock, design and bench parts, and the
# change's faults in the bench
step keybits_model make keybits-src keybits-model
step keybits_bench make keybits-bench
step keybits_faults make keybits-faults

# release 1.5, the delivered release: its configurations' lock, design, bench, coverage and mutants, the
# drop configurations read, the bench's own cases, the build at six lanes, the SRAM clock bench on the RTL and
# the faults of the change
step lp_design bash -c 'make lp-src && signoff run signoff/mrtf_lane_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_lane_lp \
    && signoff run signoff/mrtf_top_lp.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_lp \
    && for name in mrtf_lane_lp_drop mrtf_top_lp_drop mrtf_lane_lp_base mrtf_top_lp_base; do signoff validate signoff/$name.toml || exit 1; done'
step lp_repair_cases make lp-repair-cases
step lp_six_lanes make lp-six-lanes
step lp_clock_bench make lp-clock-bench-rtl
step lp_faults make lp-faults

# release 1.5's partition through placement with its checks and equivalence, its top through placement on
# the partition's final views, and both placed layouts' constraints and taps by the sign-off command
step lp_lane make GRADE=lp lane-place lane-checks lane-equiv
step lp_early_lane signoff run signoff/mrtf_lane_lp.toml --early build/lp/flow/mrtf_lane/5_place/5_place.def
step lp_top make lp-top-place
step lp_early_top signoff run signoff/mrtf_top_lp.toml --early build/lp/flow-top/7_place.def

# release 1.6: the wide configurations' lock and design parts, the SRAM clock bench of two macros on the
# RTL with its self-tests, and the faults of the change
step wide_design bash -c 'make wide-src && signoff run signoff/mrtf_lane_wide.toml --only lock,design --out build/ci/signoff_lane_wide \
    && signoff run signoff/mrtf_top_wide.toml --only lock,design --out build/ci/signoff_top_wide \
    && for name in mrtf_lane_wide_drop mrtf_top_wide_drop mrtf_top_wide_base; do signoff validate signoff/$name.toml || exit 1; done'
step wide_clock_bench make wide-clock-bench-rtl
step wide_faults make wide-faults

# the disk check of whole runs on a target too large for any disk
step run_space scripts/test_run_space.sh

echo "ci failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
