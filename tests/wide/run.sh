#!/usr/bin/env bash
# SRAM clock bench of release 1.6

# usage: run.sh rtl|netlist|selftest|selftest-netlist
# SIMULATE holds the simulator's command from the tools' make include, which reads SIM_TOP,
# SIM_INCLUDE, SIM_FILES and SIM_ARGS.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-}
case $mode in
    rtl|netlist|selftest|selftest-netlist) ;;
    *) echo "usage: run.sh rtl|netlist|selftest|selftest-netlist"; exit 2 ;;
esac
WIDE_SOURCE=${WIDE_SOURCE:-build/wide/src}
WIDE_BENCH_BUILD=${WIDE_BENCH_BUILD:-build/wide/clockbench}
WIDE_NETLIST=${WIDE_NETLIST:-build/wide/spare/mrtf_lane/mrtf_lane.v}
WIDE_DESIGN=${WIDE_DESIGN:-designs/mrtf_top_wide.json}
WIDE_RUNS=${WIDE_RUNS:-}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"
cells=$WIDE_BENCH_BUILD/cells/asap7_cells.v

# Copy the RTL, bench and cases, so that a new source copy made during a run cannot change them.
# usage: snapshot FOLDER
snapshot() {
    local folder=$1 part
    rm -rf "$folder"
    mkdir -p "$folder/tests"
    for part in rtl sim tb tests/cases; do
        [ -d "$WIDE_SOURCE/$part" ] || { echo "clock bench: no $WIDE_SOURCE/$part"; return 1; }
    done
    cp -r "$WIDE_SOURCE/rtl" "$WIDE_SOURCE/sim" "$WIDE_SOURCE/tb" "$folder/"
    cp -r "$WIDE_SOURCE/tests/cases" "$folder/tests/cases"
}

# Replace a text that occurs exactly once in a file
# usage: replace_once FILE ORIGINAL REPLACEMENT
replace_once() {
    python3 - "$@" <<'EOF'
import sys
path, original, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("%s: the text to replace occurs %d times" % (path, text.count(original)))
open(path, "w").write(text.replace(original, replacement))
EOF
}

# Read the runs and the clock period from the design description
# Each line is a run's name and its plusargs, without +cases.
read_runs() {
    python3 - "$WIDE_DESIGN" "$WIDE_RUNS" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
wanted = sys.argv[2].split()
period = design["clocks"][0]["period_ns"]
if not period:
    sys.exit("no clock period in " + sys.argv[1])
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    if not words[0].startswith("+test="):
        sys.exit("an entry does not begin with +test=: " + entry)
    name = words[0][len("+test="):]
    if wanted and name not in wanted:
        continue
    rest = [word for word in words if not word.startswith("+cases=")]
    print(name, " ".join(rest + ["+period_ns=%s" % period]))
EOF
}

# Play every run on one set of design files, a line a run
# usage: play LABEL FOLDER FILES...
# FOLDER holds source/ and wide_clock_taps.svh. Sets runs_passed and runs_failed.
play() {
    local label=$1 folder=$2 name plusargs log start status bench summary clock runs
    shift 2
    runs_passed=0
    runs_failed=0
    runs=$(read_runs) || { echo "clock bench $label: FAIL no runs read from $WIDE_DESIGN"; runs_failed=1; return 1; }
    if [ -z "$runs" ]; then
        echo "clock bench $label: FAIL no run of $WIDE_DESIGN is named in WIDE_RUNS ($WIDE_RUNS)"
        runs_failed=1
        return 1
    fi
    while read -r name plusargs; do
        log=$folder/$name.log
        start=$(date +%s)
        SIM_TOP=mrtf_tb SIM_INCLUDE=$folder SIM_ARGS="$plusargs +cases=$folder/source/tests/cases/" \
            SIM_FILES="tests/wide/clock_bench.sv $folder/source/tb/mrtf_tb.sv $* $folder/source/sim/fakeram7_256x256.v $cells" \
            timeout "$SIM_TIMEOUT" bash -c "$SIMULATE" > "$log" 2>&1 < /dev/null
        status=$?

        # read both verdicts
        bench=$(grep -o '^BENCH \(PASS\|FAIL\)' "$log" | tail -1 | awk '{print $2}')
        summary=$(grep -o '^clock checks: [0-9]* passed, [0-9]* failed' "$log")
        if [ -z "$summary" ]; then
            clock=NONE
        elif [ "$(echo "$summary" | awk '{print $5}')" -gt 0 ]; then
            clock=FAIL
        elif [ "$status" -ne 0 ]; then
            clock=ERROR
        else
            clock=PASS
        fi
        echo "clock bench $label, run $name: testbench ${bench:-NONE}, clock checks $clock" \
            "(${summary:+${summary#clock checks: }, }exit $status), $(( $(date +%s) - start )) s"
        [ "$status" -eq 124 ] && echo "clock bench $label, run $name: timed out after $SIM_TIMEOUT s"
        if [ "$clock" = FAIL ]; then
            grep '^clock check [0-9]' "$log" | grep -v ': 0 failures'
            grep '^clock failed' "$log"
            grep -m 5 'clock bench: lane [0-9]* macro' "$log"
        elif [ "$clock" != PASS ] || [ -z "$bench" ]; then
            echo "clock bench $label, run $name: ended without its result, see $log"
            tail -5 "$log"
        fi
        if [ "$name" = workload ]; then
            grep '^clock table\|^clock count\|^clock share\|probes most' "$log"
        fi
        if [ "$clock" = PASS ] && [ "$bench" = PASS ]; then
            runs_passed=$((runs_passed + 1))
        else
            runs_failed=$((runs_failed + 1))
        fi
    done <<< "$runs"
    [ "$runs_failed" -eq 0 ]
}

# Check the RTL or a netlist in a folder of its own
# usage: check LABEL FOLDER [NETLIST]
check() {
    local label=$1 folder=$2 netlist=${3:-} files defined file start=$(date +%s)
    if [ -n "$netlist" ]; then
        python3 tests/wide/clock_taps.py --netlist "$netlist" --out "$folder/wide_clock_taps.svh" \
            > "$folder/taps.log" 2>&1 || { cat "$folder/taps.log"; runs_passed=0; runs_failed=1; return 1; }
        tail -1 "$folder/taps.log"

        # The top's RTL is placed around the netlist, so every RTL file that defines one of the
        # netlist's modules is left out.
        defined=$(grep -o '^module [A-Za-z_][A-Za-z0-9_$]*' "$netlist" | awk '{print $2}' | sort -u)
        files=""
        for file in "$folder"/source/rtl/*.v; do
            if grep -o '^module [A-Za-z_][A-Za-z0-9_$]*' "$file" | awk '{print $2}' | grep -qxF "$defined"; then
                continue
            fi
            files="$files $file"
        done
        files="$files $netlist"
    else
        python3 tests/wide/clock_taps.py --rtl --out "$folder/wide_clock_taps.svh" > "$folder/taps.log" 2>&1 \
            || { cat "$folder/taps.log"; runs_passed=0; runs_failed=1; return 1; }
        files=$(ls "$folder"/source/rtl/*.v)
    fi
    echo "clock bench $label: $(echo $files | wc -w) files"
    play "$label" "$folder" $files
    local status=$?
    echo "clock bench $label: $runs_passed of $((runs_passed + runs_failed)) runs pass, $(( $(date +%s) - start )) s"
    return $status
}

# Expect a broken copy to fail the named check, and only at the named macro when one is given
# usage: expect_failure NAME CHECK FOLDER [MACRO]
expect_failure() {
    local name=$1 kind=$2 folder=$3 macro=${4:-} count others=0
    count=$(grep -h "^clock check $kind," "$folder"/*.log | awk '{s += $(NF-1)} END {print s + 0}')
    if [ -n "$macro" ]; then
        others=$(grep -h '^clock failed' "$folder"/*.log \
            | awk -v keep=$((macro + 4)) '{for (i = 4; i <= NF; i++) if (i != keep) s += $i} END {print s + 0}')
    fi
    if [ "$runs_failed" -gt 0 ] && [ "$count" -gt 0 ] && [ "$others" -eq 0 ]; then
        echo "self-test $name: the bench fails, $count failures of check $kind${macro:+, at macro $macro alone}, passed"
        return 0
    fi
    echo "self-test $name: FAILED, expected check $kind to fail${macro:+ at macro $macro alone}" \
        "($runs_failed runs fail, $count failures of check $kind, $others at the other macro)"
    return 1
}

# Play one broken copy and judge it
# usage: broken_copy NAME CHECK FOLDER [MACRO [NETLIST]]
broken_copy() {
    local name=$1 kind=$2 folder=$3 macro=${4:-} netlist=${5:-}
    check "$name" "$folder" $netlist > "$folder/check.txt"
    grep 'run \|^clock check\|^clock failed' "$folder/check.txt"
    expect_failure "$name" "$kind" "$folder" $macro
}

selftest() {
    local base=$WIDE_BENCH_BUILD/selftest passed=0 failed=0 folder
    WIDE_RUNS=${WIDE_RUNS:-workload}
    rm -rf "$base"

    # tie the enable of macro 1 low
    folder=$base/enable_low
    if snapshot "$folder/source" \
        && replace_once "$folder/source/rtl/lane_bloom.v" ".ce(sram_enable[1])" ".ce(1'b0)" \
        && broken_copy enable_low 1 "$folder" 1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi

    # clock both macros from the lane clock
    folder=$base/bypass_rtl
    if snapshot "$folder/source" \
        && replace_once "$folder/source/rtl/bloom_sram.v" ".clk     (ram_clk)," ".clk     (clk)," \
        && broken_copy bypass_rtl 3 "$folder"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

selftest_netlist() {
    local folder=$WIDE_BENCH_BUILD/selftest/bypass_netlist
    WIDE_RUNS=${WIDE_RUNS:-workload}
    rm -rf "$folder"

    # clock macro 0 of the netlist from the lane clock
    if [ ! -f "$WIDE_NETLIST" ]; then
        echo "self-test bypass_netlist: FAILED, no netlist $WIDE_NETLIST"
    elif snapshot "$folder/source" \
        && python3 tests/wide/bypass_gate.py --netlist "$WIDE_NETLIST" --macro 0 --out "$folder/mrtf_lane.v" \
        && broken_copy bypass_netlist 3 "$folder" 0 "$folder/mrtf_lane.v"; then
        echo "1 passed, 0 failed"
        return 0
    fi
    echo "0 passed, 1 failed"
    return 1
}

# make the kit's cell models
python3 scripts/scan_shift/cell_models.py --kit "$KIT" --out "$cells" > /dev/null || { echo "0 passed, 1 failed"; exit 1; }

case $mode in
    rtl)
        folder=$WIDE_BENCH_BUILD/rtl
        snapshot "$folder/source" || { echo "0 passed, 1 failed"; exit 1; }
        check rtl "$folder"
        echo "$runs_passed passed, $runs_failed failed"
        [ "$runs_failed" -eq 0 ] ;;
    netlist)
        folder=$WIDE_BENCH_BUILD/netlist
        [ -f "$WIDE_NETLIST" ] || { echo "clock bench netlist: no netlist $WIDE_NETLIST"; echo "0 passed, 1 failed"; exit 1; }
        snapshot "$folder/source" || { echo "0 passed, 1 failed"; exit 1; }
        echo "clock bench netlist: $WIDE_NETLIST"
        cp "$WIDE_NETLIST" "$folder/mrtf_lane.v"
        check netlist "$folder" "$folder/mrtf_lane.v"
        echo "$runs_passed passed, $runs_failed failed"
        [ "$runs_failed" -eq 0 ] ;;
    selftest) selftest ;;
    selftest-netlist) selftest_netlist ;;
esac
