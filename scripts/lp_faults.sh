#!/usr/bin/env bash
# SRAM clock gating fault check

# usage: lp_faults.sh [FAULT...]
# With no argument every fault of the list below is run. The fault "unchanged" alters nothing and is
# left out of the list, so that naming it shows the check failing on a survivor.
# The simulator's command comes from the make include of the tools in SIMULATE, as for the SRAM clock
# bench (tests/lp/run.sh), which plays every run of the locked testbench with its own checks bound in.
set -uo pipefail
cd "$(dirname "$0")/.."

src=${LP_SRC:-build/lp/src}
work=${LP_FAULTS:-build/lp/faults}
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"

# name, file, original text, faulty text
# Fields are split at '|', so only the faulty text, which is last, may hold one. position7_at_k7 is the
# sign-off command's surviving mutant of the slice decode: position 7 counted at k = 7 reads a slice that
# no position needs, which changes no output, so only the clock bench can catch it.
faults=(
    "slice_plus_one|rtl/lane_bloom.v|<< position[7:6]);|<< (position[7:6] + 2'd1));"
    "group_inverted|rtl/lane_bloom.v|sram_enable[3:0] <= ({4{probe_valid & ~probe_block[8]}} & slice_read)|sram_enable[3:0] <= ({probe_valid & ~probe_block[8], probe_valid & ~probe_block[8], probe_valid & probe_block[8], probe_valid & ~probe_block[8]} & slice_read)"
    "write_read_slices|rtl/lane_bloom.v|{4{write0}};|({4{write0}} & slice_read);"
    "position7_at_k7|rtl/lane_bloom.v|wire       used = INDEX < probe_bits_per_key;|wire       used = (INDEX == 4'd7) ? (4'd6 < probe_bits_per_key) : (INDEX < probe_bits_per_key);"
)
unchanged="unchanged|rtl/lane_bloom.v|// Find the slices that hold the row's positions|// Find the slices that hold the row's positions (unchanged)"

# pick the faults to run
selected=()
if [ $# -eq 0 ]; then
    selected=("${faults[@]}")
else
    for name in "$@"; do
        found=""
        for entry in "${faults[@]}" "$unchanged"; do
            [ "${entry%%|*}" = "$name" ] && found=$entry
        done
        [ -n "$found" ] || { echo "lp faults: FAIL no fault named $name"; exit 2; }
        selected+=("$found")
    done
fi
names=("${selected[@]%%|*}")
echo "lp faults: faults ${names[*]}"

# Work on a copy of the sources and cases, so that a new copy made meanwhile cannot change them under
# a run.
for part in rtl sim tb tests/cases; do
    [ -d "$src/$part" ] || { echo "lp faults: FAIL no $src/$part, make lp-src first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/source/tests"
cp -r "$src/rtl" "$src/sim" "$src/tb" "$work/source/"
cp -r "$src/tests/cases" "$work/source/tests/cases"

# Play every bench run on one copy with the SRAM clock bench.
# usage: check NAME FOLDER; sets bench_runs, clock_runs, broken_runs and played
check() {
    local name=$1 folder=$2 line run bench clock
    bench_runs=()
    clock_runs=()
    broken_runs=()
    played=0
    LP_SOURCE=$folder/source LP_BENCH_BUILD=$folder tests/lp/run.sh rtl > "$folder/bench.txt" 2>&1
    while read -r line; do
        run=$(echo "$line" | sed -n 's/^clock bench rtl, run \([^:]*\): .*/\1/p')
        bench=$(echo "$line" | sed -n 's/.*: testbench \([A-Z]*\), .*/\1/p')
        clock=$(echo "$line" | sed -n 's/.*, clock checks \([A-Z]*\)[ ,].*/\1/p')
        played=$((played + 1))
        if [ -z "$run" ] || [ -z "$bench" ] || [ -z "$clock" ]; then
            broken_runs+=("unparsed")
            continue
        fi
        [ "$bench" = FAIL ] && bench_runs+=("$run")
        [ "$clock" = FAIL ] && clock_runs+=("$run")
        if [ "$bench" = NONE ] || [ "$clock" = NONE ] || [ "$clock" = ERROR ]; then
            broken_runs+=("$run")
        fi
    done < <(grep '^clock bench rtl, run [^:]*: testbench' "$folder/bench.txt")
    if [ "$played" -eq 0 ]; then
        echo "lp faults: $name played no run, see $folder/bench.txt"
        tail -5 "$folder/bench.txt"
        broken_runs=(none)
    fi
}

# check the copy without a fault
echo "lp faults: playing the copy without a fault"
mkdir -p "$work/base"
cp -r "$work/source" "$work/base/source"
check base "$work/base"
if [ ${#bench_runs[@]} -gt 0 ] || [ ${#clock_runs[@]} -gt 0 ] || [ ${#broken_runs[@]} -gt 0 ]; then
    echo "lp faults: FAIL the copy without a fault fails the testbench in (${bench_runs[*]})," \
        "the clock checks in (${clock_runs[*]}), cannot run (${broken_runs[*]})"
    echo "lp faults: 0 of ${#selected[@]} caught"
    echo "0 passed, ${#selected[@]} failed"
    exit 1
fi
echo "lp faults: the copy without a fault passes all $played runs"

# check each fault
caught=0
broken=0
for entry in "${selected[@]}"; do
    IFS='|' read -r name file original faulty <<< "$entry"
    folder=$work/$name
    mkdir -p "$folder"
    cp -r "$work/source" "$folder/source"

    # plant the fault, whose original text must occur exactly once
    if ! python3 - "$folder/source/$file" "$original" "$faulty" <<'EOF'
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("%s: the original text occurs %d times" % (path, text.count(original)))
open(path, "w").write(text.replace(original, faulty))
EOF
    then
        echo "lp faults: $name NOT PLANTED"
        broken=$((broken + 1))
        continue
    fi
    diff -u "$work/source/$file" "$folder/source/$file" > "$folder/fault.diff"

    check "$name" "$folder"
    if [ ${#broken_runs[@]} -gt 0 ]; then
        broken=$((broken + 1))
        echo "lp faults: $name ERROR, ${#broken_runs[@]} runs could not run (${broken_runs[*]})"
    elif [ ${#bench_runs[@]} -gt 0 ] || [ ${#clock_runs[@]} -gt 0 ]; then
        caught=$((caught + 1))
        echo "lp faults: $name caught by the testbench in ${#bench_runs[@]} of $played runs (${bench_runs[*]})" \
            "and by the clock bench in ${#clock_runs[@]} of $played runs (${clock_runs[*]})"
        grep '^clock check [0-9]' "$folder/rtl/workload.log" | grep -v ': 0 failures' | sed 's/^/    workload: /'
    else
        echo "lp faults: $name SURVIVED"
    fi
done

echo "lp faults: $caught of ${#selected[@]} caught, $broken could not be checked"
echo "$caught passed, $(( ${#selected[@]} - caught )) failed"
[ "$caught" -eq "${#selected[@]}" ] && [ "$broken" -eq 0 ]
