#!/usr/bin/env bash
# Wide SRAM fault check

# usage: wide_faults.sh [FAULT...]
# With no argument every fault of the list below is run. Naming the fault "unchanged", which alters
# only a comment and is not on the list, shows the check failing on a survivor.
# SIMULATE holds the simulator's command from the tools' make include, as for the SRAM clock bench
# (tests/wide/run.sh), which plays every run of the locked testbench with its own checks bound in.
set -uo pipefail
cd "$(dirname "$0")/.."

src=${WIDE_SRC:-build/wide/src}
work=${WIDE_FAULTS:-build/wide/faults}
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"

# Each fault is a name, a file, a text that occurs once in it and the faulty text. write_other_macro
# opens macro 1 for group 0's writes as well, which reads a word that is never selected, so only the
# clock checks can see it.
fault_names=()
fault_files=()
fault_originals=()
fault_texts=()
add_fault() {
    fault_names+=("$1")
    fault_files+=("$2")
    fault_originals+=("$3")
    fault_texts+=("$4")
}
add_fault group_inverted rtl/lane_bloom.v \
    "sram_enable[0] <= (probe_valid & ~probe_block[8]) | write0;" \
    "sram_enable[0] <= (probe_valid & probe_block[8]) | write0;"
add_fault compare_other_word rtl/lane_bloom.v \
    "assign group_hit[0] = &(read0 | ~mask7);" \
    "assign group_hit[0] = &(read1 | ~mask7);"
add_fault write_other_macro rtl/lane_bloom.v \
    "sram_enable[1] <= (probe_valid & probe_block[8]) | write1;" \
    "sram_enable[1] <= (probe_valid & probe_block[8]) | write1 | write0;"
add_fault neighbour_bit rtl/lane_bloom.v \
    "assign group_hit[1] = &(read1 | ~mask7);" \
    "assign group_hit[1] = &({read1[255:101], read1[99], read1[99:0]} | ~mask7);"
listed=${#fault_names[@]}
add_fault unchanged rtl/lane_bloom.v \
    "// Compare each group beside its SRAM and select the row's group" \
    "// Compare each group beside its SRAM and select the row's group (unchanged)"

# pick the faults, by their index
selected=()
if [ $# -eq 0 ]; then
    selected=($(seq 0 $((listed - 1))))
else
    for name in "$@"; do
        found=""
        for index in "${!fault_names[@]}"; do
            [ "${fault_names[$index]}" = "$name" ] && found=$index
        done
        [ -n "$found" ] || { echo "wide faults: FAIL no fault named $name"; exit 2; }
        selected+=("$found")
    done
fi
echo "wide faults: faults$(for index in "${selected[@]}"; do printf ' %s' "${fault_names[$index]}"; done)"

# copy the sources and cases, so that a new source copy made meanwhile cannot change them
for part in rtl sim tb tests/cases; do
    [ -d "$src/$part" ] || { echo "wide faults: FAIL no $src/$part, make wide-src first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/source/tests"
cp -r "$src/rtl" "$src/sim" "$src/tb" "$work/source/"
cp -r "$src/tests/cases" "$work/source/tests/cases"

# Play every run on one copy with the SRAM clock bench
# usage: check NAME FOLDER; sets bench_runs, clock_runs, broken_runs and played
check() {
    local name=$1 folder=$2 line run bench clock
    bench_runs=()
    clock_runs=()
    broken_runs=()
    played=0
    WIDE_SOURCE=$folder/source WIDE_BENCH_BUILD=$folder tests/wide/run.sh rtl > "$folder/bench.txt" 2>&1
    while read -r line; do
        run=$(echo "$line" | sed -n 's/^clock bench rtl, run \([^:]*\): .*/\1/p')
        bench=$(echo "$line" | sed -n 's/.*: testbench \([A-Z]*\), .*/\1/p')
        clock=$(echo "$line" | sed -n 's/.*, clock checks \([A-Z]*\) .*/\1/p')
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
        echo "wide faults: $name played no run, see $folder/bench.txt"
        tail -5 "$folder/bench.txt"
        broken_runs=(none)
    fi
}

# play the copy without a fault
echo "wide faults: playing the copy without a fault"
mkdir -p "$work/base"
cp -r "$work/source" "$work/base/source"
check base "$work/base"
if [ ${#bench_runs[@]} -gt 0 ] || [ ${#clock_runs[@]} -gt 0 ] || [ ${#broken_runs[@]} -gt 0 ]; then
    echo "wide faults: FAIL the copy without a fault fails the testbench in (${bench_runs[*]})," \
        "the clock checks in (${clock_runs[*]}), cannot run (${broken_runs[*]})"
    echo "wide faults: 0 of ${#selected[@]} caught"
    echo "0 passed, ${#selected[@]} failed"
    exit 1
fi
echo "wide faults: the copy without a fault passes all $played runs"

# play each fault
caught=0
broken=0
for index in "${selected[@]}"; do
    name=${fault_names[$index]}
    file=${fault_files[$index]}
    folder=$work/$name
    mkdir -p "$folder"
    cp -r "$work/source" "$folder/source"

    # plant the fault, whose original text must occur exactly once
    if ! python3 - "$folder/source/$file" "${fault_originals[$index]}" "${fault_texts[$index]}" <<'EOF'
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("%s: the original text occurs %d times" % (path, text.count(original)))
open(path, "w").write(text.replace(original, faulty))
EOF
    then
        echo "wide faults: $name NOT PLANTED"
        broken=$((broken + 1))
        continue
    fi
    diff -u "$work/source/$file" "$folder/source/$file" > "$folder/fault.diff"

    check "$name" "$folder"
    if [ ${#broken_runs[@]} -gt 0 ]; then
        broken=$((broken + 1))
        echo "wide faults: $name ERROR, ${#broken_runs[@]} runs could not run (${broken_runs[*]})"
    elif [ ${#bench_runs[@]} -gt 0 ] || [ ${#clock_runs[@]} -gt 0 ]; then
        caught=$((caught + 1))
        echo "wide faults: $name caught by the testbench in ${#bench_runs[@]} of $played runs (${bench_runs[*]})" \
            "and by the clock bench in ${#clock_runs[@]} of $played runs (${clock_runs[*]})"
        grep '^clock check [0-9]' "$folder/rtl/workload.log" | grep -v ': 0 failures' | sed 's/^/    workload: /'
    else
        echo "wide faults: $name SURVIVED"
    fi
done

echo "wide faults: $caught of ${#selected[@]} caught, $broken could not be checked"
echo "$caught passed, $(( ${#selected[@]} - caught )) failed"
[ "$caught" -eq "${#selected[@]}" ] && [ "$broken" -eq 0 ]
