#!/usr/bin/env bash
# Reset X check

# usage: run.sh rtl|netlist|selftest
# The simulator's command comes from the make include of the tools in
# SIMULATE, which reads SIM_TOP, SIM_INCLUDE, SIM_FILES and SIM_ARGS.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:?usage: run.sh rtl|netlist|selftest}
OWN_BUILD=${OWN_BUILD:-build/own-checks}
LANE_NETLIST=${LANE_NETLIST:-build/flow/mrtf_lane/5_place/5_place.v}
TOP_NETLIST=${TOP_NETLIST:-$OWN_BUILD/top/mrtf_top.v}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}
SRAM_MODEL=${SRAM_MODEL:-sim/fakeram_256x64.v}
RTL_DIR=${RTL_DIR:-rtl}
cells=$OWN_BUILD/cells/asap7_cells.v
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"

# Run the testbench on a set of design files and print its report.
# usage: xcheck NAME ARGS FILES...
xcheck() {
    local name=$1 args=$2 start=$(date +%s) status summary passed failed
    local log=$OWN_BUILD/xcheck/$name.log
    shift 2
    mkdir -p "$OWN_BUILD/xcheck"
    echo "xcheck $name: $*"
    SIM_TOP=xcheck_tb SIM_INCLUDE=tests/xcheck SIM_ARGS="$args" \
        SIM_FILES="tests/xcheck/xcheck_tb.sv $* $SRAM_MODEL $cells" \
        timeout "$SIM_TIMEOUT" bash -c "$SIMULATE" > "$log" 2>&1
    status=$?
    grep '^xcheck\|^lane\|^pstat\|^skip\|^traffic' "$log"
    summary=$(grep -o '^checks: [0-9]* passed, [0-9]* failed' "$log")
    if [ -z "$summary" ]; then
        [ "$status" -eq 124 ] && echo "simulation: timed out after $SIM_TIMEOUT s" \
            || { echo "simulation: ended without a result (exit $status), see $log"; tail -5 "$log"; }
        passed=0
        failed=1
    else
        passed=$(echo "$summary" | awk '{print $2}')
        failed=$(echo "$summary" | awk '{print $4}')
        [ "$status" -eq 0 ] || [ "$failed" -gt 0 ] || failed=1
    fi
    echo "xcheck $name: $(( $(date +%s) - start )) s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# make the models of the kit cells
python3 scripts/scan_shift/cell_models.py --kit "$KIT" --out "$cells" > /dev/null || { echo "0 passed, 1 failed"; exit 1; }

# Remove one register's reset in a copy of the RTL and expect the check to
# fail on the port behind it.
selftest() {
    local folder=$OWN_BUILD/selftest/xcheck passed=0 failed=0 sources
    rm -rf "$folder"
    python3 tests/xcheck/drop_reset.py --source "$RTL_DIR/top_prune.v" --register out_valid \
        --out "$folder/top_prune.v" || { echo "0 passed, 1 failed"; exit 1; }
    sources=$(ls "$RTL_DIR"/*.v | grep -v "^$RTL_DIR/top_prune.v\$")
    if OWN_BUILD=$folder xcheck no_reset "" $sources "$folder/top_prune.v" | grep 'FAILED\|passed,'; then :; fi
    if grep -q '^skip (skip_valid, skip_page): FAILED' "$folder/xcheck/no_reset.log"; then
        echo "self-test: skip_valid without its reset is found, passed"
        passed=$((passed + 1))
    else
        echo "self-test: FAILED, skip_valid without its reset is not found"
        failed=$((failed + 1))
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

case $mode in
    rtl) xcheck rtl "" "$RTL_DIR"/*.v ;;
    netlist)
        for netlist in "$TOP_NETLIST" "$LANE_NETLIST"; do
            [ -f "$netlist" ] || { echo "xcheck netlist: no netlist $netlist"; echo "0 passed, 1 failed"; exit 1; }
        done
        xcheck netlist "" "$TOP_NETLIST" "$LANE_NETLIST" ;;
    selftest) selftest ;;
    *) echo "usage: run.sh rtl|netlist|selftest"; exit 2 ;;
esac
