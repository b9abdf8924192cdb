#!/usr/bin/env bash
# STRING8 mutant check

# usage: str8_mutants.sh [MUTANT...]
# With no argument every mutant of the list below is run. The mutant
# "unchanged" alters nothing and is left out of the list, so that naming it
# shows the check failing on a survivor.
set -uo pipefail
cd "$(dirname "$0")/.."

src=${STR8_SRC:-build/str8/src}
work=${STR8_MUTANTS:-build/str8/mutants}
design=${STR8_DESIGN:-designs/mrtf_top_str8.json}
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-300}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# name, file, original text, mutated text
mutants=(
    "key_raw_14|rtl/top_pstat.v|KEY_RAW = 4'd15;|KEY_RAW = 4'd14;"
    "string_as_raw|rtl/key_normalize.v|4'd14: normalized = string8;|4'd14: normalized = value;"
    "bytes_3_4_swapped|rtl/key_normalize.v|value[31:24],\n                           value[39:32]|value[39:32],\n                           value[31:24]"
    "byte_7_dropped|rtl/key_normalize.v|value[55:48], value[63:56]};|value[55:48], 8'd0};"
    "halves_reversed|rtl/key_normalize.v|{value[7:0], value[15:8], value[23:16], value[31:24],\n                           value[39:32], value[47:40], value[55:48], value[63:56]}|{value[15:0], value[31:16],\n                           value[47:32], value[63:48]}"
    "signed_bytes|rtl/key_normalize.v|{value[7:0], value[15:8]|{value[7:0] ^ 8'h80, value[15:8]"
    "raw_reversed|rtl/key_normalize.v|4'd14: normalized = string8;|4'd14, 4'd15: normalized = string8;"
    "top_min_raw|rtl/top_pstat.v|low_type <= position_type;|low_type <= position_type == 4'd14 ? 4'd15 : position_type;"
    "top_max_raw|rtl/top_pstat.v|high_type <= position_type;|high_type <= position_type == 4'd14 ? 4'd15 : position_type;"
)
unchanged="unchanged|rtl/key_normalize.v|// Reverse the bytes of a string prefix|// Reverse the bytes of a string prefix (unchanged)"

# pick the mutants to run
selected=()
if [ $# -eq 0 ]; then
    selected=("${mutants[@]}")
else
    for name in "$@"; do
        found=""
        for entry in "${mutants[@]}" "$unchanged"; do
            [ "${entry%%|*}" = "$name" ] && found=$entry
        done
        [ -n "$found" ] || { echo "str8 mutants: FAIL no mutant named $name"; exit 2; }
        selected+=("$found")
    done
fi

# refresh the patched copy and read the bench runs
scripts/str8_source.sh || { echo "str8 mutants: FAIL the patched copy was not made"; exit 1; }
mapfile -t runs < <(python3 -c "import json, sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
echo "str8 mutants: ${#runs[@]} runs of $design at $period ns, ${#selected[@]} mutants"

# Work on a copy of the sources and cases, so that a new copy made meanwhile
# cannot change them under a run.
rm -rf "$work"
mkdir -p "$work/source"
cp -r "$src/rtl" "$src/sim" "$src/tb" "$work/source/"
cp -r "$src/tests/cases" "$work/cases"

# Take the RVT models of the cells that the RTL instantiates and rename them to
# the LVT names, since the kit has four-state models for RVT only.
cells=$work/cells.v
awk '/^primitive altos_latch /{p=1} p{print} p && /^endprimitive/{exit}' "$kit"/asap7sc7p5t_SEQ_RVT_*.v > "$cells"
for cell in $(grep -oh '[A-Za-z0-9]*_ASAP7_75t_L' "$work"/source/rtl/*.v | sort -u); do
    rvt=${cell%_L}_R
    awk -v name="$rvt" '$1 == "module" && $2 == name {p=1} p{print} p && /^endmodule/{exit}' "$kit"/asap7sc7p5t_*_RVT_*.v \
        | sed "s/${rvt}/${cell}/" > "$work/cell.v"
    [ -s "$work/cell.v" ] || { echo "str8 mutants: FAIL no model of $cell in $kit"; exit 1; }
    cat "$work/cell.v" >> "$cells"
done
rm -f "$work/cell.v"

# Build one copy of the bench in Verilator and run every bench run on it.
# usage: check NAME FOLDER; sets failed_runs to the runs that did not pass
check() {
    local name=$1 folder=$2 n=0 log last
    failed_runs=()
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -j "$threads" --top-module mrtf_tb \
        -Mdir "$folder/obj" -o bench "$folder"/rtl/*.v "$folder/sim/fakeram_256x64.v" "$cells" \
        "$folder/tb/mrtf_tb.sv" > "$folder/build.log" 2>&1 || {
        echo "str8 mutants: $name did not build, see $folder/build.log"
        failed_runs=(build)
        return
    }
    for plusargs in "${runs[@]}"; do
        n=$((n + 1))
        log=$folder/run$n.log
        timeout "$run_timeout" "$folder/obj/bench" +verilator+seed+1 ${plusargs%% +cases=*} +cases="$work/cases/" \
            +period_ns="$period" > "$log" 2>&1
        last=$(grep -v '^- ' "$log" | tail -1)
        if grep -q '^BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
            failed_runs+=("${plusargs%% +cases=*}")
        fi
    done
}

# check the unmutated copy
echo "str8 mutants: building the unmutated copy"
cp -r "$work/source" "$work/base"
check base "$work/base"
if [ ${#failed_runs[@]} -gt 0 ]; then
    echo "str8 mutants: FAIL the unmutated copy fails: ${failed_runs[*]}"
    echo "str8 mutants: 0 of ${#selected[@]} caught"
    exit 1
fi
echo "str8 mutants: the unmutated copy passes all ${#runs[@]} runs"

# check each mutant
caught=0
for entry in "${selected[@]}"; do
    IFS='|' read -r name file original mutated <<< "$entry"
    folder=$work/$name
    cp -r "$work/source" "$folder"

    # apply the mutant, which must match exactly once
    if ! python3 - "$folder/$file" "$original" "$mutated" <<'EOF'
import sys
path, original, mutated = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(original) != 1:
    sys.exit("%s: the original text occurs %d times" % (path, text.count(original)))
open(path, "w").write(text.replace(original, mutated))
EOF
    then
        echo "str8 mutants: $name NOT APPLIED"
        continue
    fi
    diff -u "$work/source/$file" "$folder/$file" > "$folder/mutant.diff"

    check "$name" "$folder"
    if [ ${#failed_runs[@]} -gt 0 ]; then
        caught=$((caught + 1))
        echo "str8 mutants: $name caught by ${#failed_runs[@]} of ${#runs[@]} runs (${failed_runs[*]})"
    else
        echo "str8 mutants: $name SURVIVED"
    fi
done

echo "str8 mutants: $caught of ${#selected[@]} caught"
[ "$caught" -eq "${#selected[@]}" ]
