#!/usr/bin/env bash
# Scan shift check

# usage: run.sh lane|top|selftest
# The simulator's command comes from the make include of the tools in
# SIMULATE, which reads SIM_TOP, SIM_INCLUDE, SIM_FILES and SIM_ARGS.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:?usage: run.sh lane|top|selftest}
OWN_BUILD=${OWN_BUILD:-build/own-checks}
LANE_NETLIST=${LANE_NETLIST:-build/flow/mrtf_lane/5_place/5_place.v}
TOP_NETLIST=${TOP_NETLIST:-$OWN_BUILD/top/mrtf_top.v}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}
SRAM_MODEL=${SRAM_MODEL:-sim/fakeram_256x64.v}
LANES=8
cells=$OWN_BUILD/cells/asap7_cells.v
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"

# Trace the chains of a netlist and write the testbench's tables.
# usage: trace LEVEL FOLDER NETLIST...
trace() {
    local level=$1 folder=$2 top chains
    shift 2
    if [ "$level" = lane ]; then top=mrtf_lane; chains=8; else top=mrtf_top; chains=$((8 * LANES + 4)); fi
    mkdir -p "$folder"
    rm -f "$folder/chains.json" "$folder/chains.svh" "$folder/instance.svh"
    python3 scripts/scan_shift/chains.py --level "$level" --top "$top" --models "$cells" --chains "$chains" \
        --json "$folder/chains.json" --header "$folder/chains.svh" --instance "$folder/instance.svh" "$@" \
        > "$folder/trace.log" 2>&1
    local status=$?
    grep -v '^trace: chain' "$folder/trace.log"
    return $status
}

# Shift the streams through the netlists with the tables in FOLDER.
# usage: shift_chains FOLDER NETLIST...
# Prints the chain lines and sets chains_passed and chains_failed.
shift_chains() {
    local folder=$1 start status summary
    shift
    start=$(date +%s)
    SIM_TOP=scan_shift_tb SIM_INCLUDE=$folder SIM_ARGS="" \
        SIM_FILES="tests/scan/scan_shift_tb.sv $cells $SRAM_MODEL $*" \
        timeout "$SIM_TIMEOUT" bash -c "$SIMULATE" > "$folder/sim.log" 2>&1
    status=$?
    grep '^chain\|^scan shift' "$folder/sim.log"
    summary=$(grep -o '^chains: [0-9]* passed, [0-9]* failed' "$folder/sim.log")
    if [ -z "$summary" ]; then
        [ "$status" -eq 124 ] && echo "simulation: timed out after $SIM_TIMEOUT s" \
            || { echo "simulation: ended without a result (exit $status), see $folder/sim.log"; tail -5 "$folder/sim.log"; }
        chains_passed=0
        chains_failed=1
        return 1
    fi
    chains_passed=$(echo "$summary" | awk '{print $2}')
    chains_failed=$(echo "$summary" | awk '{print $4}')
    echo "simulation: $(( $(date +%s) - start )) s"
    [ "$status" -eq 0 ] || [ "$chains_failed" -gt 0 ] || chains_failed=1
    return $status
}

# make the cell models
python3 scripts/scan_shift/cell_models.py --kit "$KIT" --out "$cells" || { echo "0 passed, 1 failed"; exit 1; }

# check one level
check_level() {
    local level=$1 start=$(date +%s) passed=0 failed=0
    local folder=$OWN_BUILD/$level
    shift
    for netlist in "$@"; do
        if [ ! -f "$netlist" ]; then
            echo "scan shift $level: no netlist $netlist"
            echo "0 passed, 1 failed"
            return 1
        fi
    done
    echo "scan shift $level: $*"
    if trace "$level" "$folder" "$@"; then passed=1; else failed=1; fi
    shift_chains "$folder" "$@"
    passed=$((passed + chains_passed))
    failed=$((failed + chains_failed))
    echo "scan shift $level: $(( $(date +%s) - start )) s in all"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Break one chain of the partition and expect both the trace and the
# simulation to see it. The simulation is run once with the tables of the
# good netlist, so that it must find the fault on its own.
selftest() {
    local folder=$OWN_BUILD/selftest/scan status passed=0 failed=0
    local broken=$folder/mrtf_lane_broken.v
    rm -rf "$folder"
    mkdir -p "$folder/good"
    echo "self-test: good netlist $LANE_NETLIST"
    trace lane "$folder/good" "$LANE_NETLIST" > /dev/null || { echo "self-test: the good netlist fails its trace"; echo "0 passed, 1 failed"; return 1; }
    python3 scripts/scan_shift/break_chain.py --chains "$folder/good/chains.json" --chain 3 \
        --netlist "$LANE_NETLIST" --out "$broken" || { echo "0 passed, 1 failed"; return 1; }

    # simulate the broken copy against the good tables
    shift_chains "$folder/good" "$broken" > "$folder/simulation.txt"
    status=$?
    grep 'FAILED\|^simulation' "$folder/simulation.txt"
    if [ "$status" -ne 0 ]; then
        echo "self-test: the simulation finds the broken chain, passed"
        passed=$((passed + 1))
    else
        echo "self-test: FAILED, the simulation passes the broken chain"
        failed=$((failed + 1))
    fi

    # run the whole check on the broken copy
    OWN_BUILD=$folder check_level lane "$broken" > "$folder/check.txt"
    status=$?
    grep 'FAILED\|passed,' "$folder/check.txt"
    if [ "$status" -ne 0 ]; then
        echo "self-test: the check fails the broken netlist, passed"
        passed=$((passed + 1))
    else
        echo "self-test: FAILED, the check passes the broken netlist"
        failed=$((failed + 1))
    fi

    # untie one spare flop's scan enable, where the netlist has spares, and expect the trace to fail
    if grep -q 'spare_[0-9]*_dff' "$LANE_NETLIST"; then
        local untied=$folder/mrtf_lane_untied.v
        python3 - "$LANE_NETLIST" "$untied" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"SDFHx1_ASAP7_75t_L (spare_(\d+)_dff\d+) \((.*?)\);", text, re.S)
pins = flop.group(3).replace(f".SE(spare_{flop.group(2)}_lo)", ".SE(scan_en)", 1)
open(sys.argv[2], "w").write(text[:flop.start(3)] + pins + text[flop.end(3):])
print(f"self-test: {flop.group(1)}/SE moved to scan_en")
PY
        if trace lane "$folder/untied" "$untied" > "$folder/untied.txt"; then
            echo "self-test: FAILED, the trace passes an untied spare flop"
            failed=$((failed + 1))
        else
            grep 'FAILED' "$folder/untied.txt"
            echo "self-test: the trace fails an untied spare flop, passed"
            passed=$((passed + 1))
        fi
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

case $mode in
    lane) check_level lane "$LANE_NETLIST" ;;
    top) check_level top "$TOP_NETLIST" "$LANE_NETLIST" ;;
    selftest) selftest ;;
    *) echo "usage: run.sh lane|top|selftest"; exit 2 ;;
esac
