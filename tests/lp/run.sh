#!/usr/bin/env bash
# SRAM clock bench of release 1.5

# usage: run.sh rtl|netlist|selftest
# The simulator's command comes from the make include of the tools in
# SIMULATE, which reads SIM_TOP, SIM_INCLUDE, SIM_FILES and SIM_ARGS.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:?usage: run.sh rtl|netlist|selftest}
case $mode in
    rtl|netlist|selftest) ;;
    *) echo "usage: run.sh rtl|netlist|selftest"; exit 2 ;;
esac
LP_SOURCE=${LP_SOURCE:-build/lp/src}
LP_BENCH_BUILD=${LP_BENCH_BUILD:-build/lp/clockbench}
LP_NETLIST=${LP_NETLIST:-build/lp/flow/mrtf_lane/synth.v}
LP_DESIGN=${LP_DESIGN:-designs/mrtf_top_lp.json}
LP_RUNS=${LP_RUNS:-}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"
cells=$LP_BENCH_BUILD/cells/asap7_cells.v

# Copy the RTL, bench and cases, so that a new copy of the source made
# meanwhile cannot change them under a run.
# usage: snapshot FOLDER
snapshot() {
    local folder=$1 part
    rm -rf "$folder"
    mkdir -p "$folder/tests"
    for part in rtl sim tb tests/cases; do
        [ -d "$LP_SOURCE/$part" ] || { echo "clock bench: no $LP_SOURCE/$part"; return 1; }
    done
    cp -r "$LP_SOURCE/rtl" "$LP_SOURCE/sim" "$LP_SOURCE/tb" "$folder/"
    cp -r "$LP_SOURCE/tests/cases" "$folder/tests/cases"
}

# Replace a text that occurs exactly once in a file.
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

# Read the bench runs and the clock period from the design description.
# Each line of runs is the run's name and its plusargs, without +cases.
read_runs() {
    python3 - "$LP_DESIGN" "$LP_RUNS" <<'EOF'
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

# Play every run on one set of design files and print a line a run.
# usage: play LABEL FOLDER FILES...
# FOLDER holds source/ and lp_clock_taps.svh. Sets runs_passed and runs_failed.
play() {
    local label=$1 folder=$2 name plusargs log start status bench summary clock
    shift 2
    runs_passed=0
    runs_failed=0
    local runs
    runs=$(read_runs) || { echo "clock bench $label: FAIL no runs read from $LP_DESIGN"; runs_failed=1; return 1; }
    if [ -z "$runs" ]; then
        echo "clock bench $label: FAIL no run of $LP_DESIGN is named in LP_RUNS ($LP_RUNS)"
        runs_failed=1
        return 1
    fi
    while read -r name plusargs; do
        log=$folder/$name.log
        start=$(date +%s)
        SIM_TOP=mrtf_tb SIM_INCLUDE=$folder SIM_ARGS="$plusargs +cases=$folder/source/tests/cases/" \
            SIM_FILES="tests/lp/clock_bench.sv $align_file $folder/source/tb/mrtf_tb.sv $* $folder/source/sim/fakeram_256x64.v $cells" \
            timeout "$SIM_TIMEOUT" bash -c "$SIMULATE" > "$log" 2>&1 < /dev/null
        status=$?

        # read the testbench's verdict and the clock checks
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
        # read the position walk check of each lane, on the RTL only
        align=RTL
        if [ -n "$align_file" ]; then
            local lanes judged failed
            lanes=$(grep -c '^align checks: .* edges judged' "$log")
            judged=$(grep '^align checks: .* edges judged' "$log" | awk '{s += $(NF-4)} END {print s + 0}')
            failed=$(grep '^align checks: .* edges judged' "$log" | awk '{s += $(NF-1)} END {print s + 0}')
            if [ "$lanes" -ne 8 ]; then
                align=NONE
            elif [ "$failed" -gt 0 ]; then
                align=FAIL
            else
                align=PASS
            fi
            summary="${summary:+$summary, }walk $judged edges judged, $failed failed"
        fi
        echo "clock bench $label, run $name: testbench ${bench:-NONE}, clock checks $clock, align check ${align/RTL/not bound in a netlist}" \
            "(${summary:+${summary#clock checks: }, }exit $status), $(( $(date +%s) - start )) s"
        if [ "$align" = FAIL ] || [ "$align" = NONE ]; then
            grep -m 5 '^align check: ' "$log"
            [ "$align" = NONE ] && echo "clock bench $label, run $name: $lanes of 8 lanes reported the align check"
        fi
        [ "$status" -eq 124 ] && echo "clock bench $label, run $name: timed out after $SIM_TIMEOUT s"
        if [ "$clock" = FAIL ]; then
            grep '^clock check [0-9]' "$log" | grep -v ': 0 failures'
            grep '^clock failed' "$log"
            grep -m 5 'clock bench: lane [0-9]* SRAM' "$log"
        elif [ "$clock" != PASS ] || [ -z "$bench" ]; then
            echo "clock bench $label, run $name: ended without its result, see $log"
            tail -5 "$log"
        fi
        if [ "$name" = workload ]; then
            grep '^clock table\|^clock count\|^clock share\|^clock group\|probes most' "$log"
        fi
        if [ "$clock" = PASS ] && [ "$bench" = PASS ] && { [ "$align" = PASS ] || [ "$align" = RTL ]; }; then
            runs_passed=$((runs_passed + 1))
        else
            runs_failed=$((runs_failed + 1))
        fi
    done <<< "$runs"
    [ "$runs_failed" -eq 0 ]
}

# Check the RTL or a netlist copy in a folder of its own.
# usage: check LABEL FOLDER [NETLIST]
check() {
    local label=$1 folder=$2 netlist=${3:-} files start=$(date +%s)
    align_file=""
    if [ -n "$netlist" ]; then
        python3 tests/lp/clock_taps.py --netlist "$netlist" --out "$folder/lp_clock_taps.svh" \
            > "$folder/taps.log" 2>&1 || { cat "$folder/taps.log"; runs_passed=0; runs_failed=1; return 1; }
        tail -1 "$folder/taps.log"

        # The top's RTL goes around the netlist, so every RTL file that
        # defines a module of the netlist is left out.
        local defined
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
        python3 tests/lp/clock_taps.py --rtl --out "$folder/lp_clock_taps.svh" > "$folder/taps.log" 2>&1 \
            || { cat "$folder/taps.log"; runs_passed=0; runs_failed=1; return 1; }
        files=$(ls "$folder"/source/rtl/*.v)
        align_file=tests/lp/align_check.sv
    fi
    echo "clock bench $label: $(echo $files | wc -w) files"
    play "$label" "$folder" $files
    local status=$?
    echo "clock bench $label: $runs_passed of $((runs_passed + runs_failed)) runs pass, $(( $(date +%s) - start )) s"
    return $status
}

# Expect the run of a copy with a planted fault to fail on the named clock
# check, and only at the named SRAM when one is given.
# usage: expect_failure NAME CHECK FOLDER [SRAM]
expect_failure() {
    local name=$1 kind=$2 folder=$3 sram=${4:-} count others=0
    count=$(grep -h "^clock check $kind," "$folder"/*.log | awk '{s += $(NF-1)} END {print s + 0}')
    if [ -n "$sram" ]; then
        others=$(grep -h '^clock failed' "$folder"/*.log \
            | awk -v keep=$((sram + 4)) '{for (i = 4; i <= NF; i++) if (i != keep) s += $i} END {print s + 0}')
    fi
    if [ "$runs_failed" -gt 0 ] && [ "$count" -gt 0 ] && [ "$others" -eq 0 ]; then
        echo "self-test $name: the bench fails, $count failures of check $kind${sram:+, at SRAM $sram alone}, passed"
        return 0
    fi
    echo "self-test $name: FAILED, expected check $kind to fail${sram:+ at SRAM $sram alone}" \
        "($runs_failed runs fail, $count failures of check $kind, $others at other SRAMs)"
    return 1
}

selftest() {
    local base=$LP_BENCH_BUILD/selftest passed=0 failed=0 folder
    LP_RUNS=${LP_RUNS:-workload}
    rm -rf "$base"

    # tie the enable of SRAM 5 low
    folder=$base/enable_low
    snapshot "$folder/source" || { echo "0 passed, 1 failed"; return 1; }
    replace_once "$folder/source/rtl/lane_bloom.v" ".ce(sram_enable[5])" ".ce(1'b0)" \
        || { echo "0 passed, 1 failed"; return 1; }
    check "enable_low" "$folder" > "$folder/check.txt"
    grep 'run \|^clock check\|^clock failed' "$folder/check.txt"
    if expect_failure enable_low 1 "$folder" 5; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

    # clock every SRAM from the lane clock
    folder=$base/bypass_rtl
    snapshot "$folder/source" || { echo "0 passed, 1 failed"; return 1; }
    replace_once "$folder/source/rtl/bloom_sram.v" ".clk     (ram_clk)," ".clk     (clk)," \
        || { echo "0 passed, 1 failed"; return 1; }
    check "bypass_rtl" "$folder" > "$folder/check.txt"
    grep 'run \|^clock check\|^clock failed' "$folder/check.txt"
    if expect_failure bypass_rtl 3 "$folder"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

    # let the position walk leave pending[0] set where remaining takes pending
    folder=$base/walk_broken
    snapshot "$folder/source" || { echo "0 passed, 1 failed"; return 1; }
    replace_once "$folder/source/rtl/lane_align.v" "wire [63:0] later = pending & ~first_onehot;" \
        "wire [63:0] later = pending & ~(first_onehot & ~64'd1);" || { echo "0 passed, 1 failed"; return 1; }
    check "walk_broken" "$folder" > "$folder/check.txt"
    grep 'run \|^align check: ' "$folder/check.txt" | head -n 4
    count=$(grep -h '^align checks: .* edges judged' "$folder"/*.log | awk '{s += $(NF-1)} END {print s + 0}')
    if [ "$runs_failed" -gt 0 ] && [ "$count" -gt 0 ]; then
        echo "self-test walk_broken: the bench fails, $count failures of the align check, passed"
        passed=$((passed + 1))
    else
        echo "self-test walk_broken: FAILED, expected the align check to fail ($runs_failed runs fail, $count failures)"
        failed=$((failed + 1))
    fi

    # clock SRAM 3 of the netlist from the lane clock
    folder=$base/bypass_netlist
    snapshot "$folder/source" || { echo "0 passed, 1 failed"; return 1; }
    if [ ! -f "$LP_NETLIST" ]; then
        echo "self-test bypass_netlist: FAILED, no netlist $LP_NETLIST"
        failed=$((failed + 1))
    elif python3 tests/lp/bypass_gate.py --netlist "$LP_NETLIST" --sram 3 --out "$folder/mrtf_lane.v"; then
        check "bypass_netlist" "$folder" "$folder/mrtf_lane.v" > "$folder/check.txt"
        grep 'run \|^clock check\|^clock failed' "$folder/check.txt"
        if expect_failure bypass_netlist 3 "$folder" 3; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    else
        echo "self-test bypass_netlist: FAILED, the netlist copy was not made"
        failed=$((failed + 1))
    fi

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# make the models of the kit cells
python3 scripts/scan_shift/cell_models.py --kit "$KIT" --out "$cells" > /dev/null || { echo "0 passed, 1 failed"; exit 1; }

case $mode in
    rtl|netlist)
        folder=$LP_BENCH_BUILD/$mode
        snapshot "$folder/source" || { echo "0 passed, 1 failed"; exit 1; }
        if [ "$mode" = netlist ]; then
            [ -f "$LP_NETLIST" ] || { echo "clock bench netlist: no netlist $LP_NETLIST"; echo "0 passed, 1 failed"; exit 1; }
            echo "clock bench netlist: $LP_NETLIST"
            cp "$LP_NETLIST" "$folder/mrtf_lane.v"
            check netlist "$folder" "$folder/mrtf_lane.v"
        else
            check rtl "$folder"
        fi
        echo "$runs_passed passed, $runs_failed failed"
        [ "$runs_failed" -eq 0 ] ;;
    selftest) selftest ;;
esac
