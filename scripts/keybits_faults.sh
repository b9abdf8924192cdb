#!/usr/bin/env bash
# Bits per key fault check

# usage: keybits_faults.sh [FAULT...]
# With no argument every fault of the list below is run. The fault "unchanged" alters nothing and is
# left out of the list, so that naming it shows the check failing on a survivor.
set -uo pipefail
cd "$(dirname "$0")/.."

src=${KEYBITS_SRC:-build/keybits/src}
work=${KEYBITS_FAULTS:-build/keybits/faults}
design=${KEYBITS_DESIGN:-designs/mrtf_top_keybits.json}
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-120}

# name, file, original text, faulty text
# A field above 8 that is not lowered gives the same mask as 8 at the ports, so only a proof on the
# register can find it, and it is not on the list.
faults=(
    "clamp_at_4|rtl/lane_config.v|(bits_field == 4'd0) ? 4'd4|(bits_field < 4'd4) ? 4'd4"
    "zero_as_one|rtl/lane_config.v|(bits_field == 4'd0) ? 4'd4|(bits_field == 4'd0) ? 4'd1"
    "three_as_four|rtl/lane_config.v|(bits_field == 4'd0) ? 4'd4|(bits_field == 4'd0 || bits_field == 4'd3) ? 4'd4"
    "one_as_two|rtl/lane_config.v|4'd8 : bits_field);|4'd8 : (bits_field == 4'd1) ? 4'd2 : bits_field);"
)
unchanged="unchanged|rtl/lane_config.v|// Take bits per key from 1 to 8, with 0 as 4|// Take bits per key from 1 to 8, with 0 as 4 (unchanged)"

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
        [ -n "$found" ] || { echo "keybits faults: FAIL no fault named $name"; exit 2; }
        selected+=("$found")
    done
fi

# find the kit's cell models
if [ -z "${FLOW_HOME:-}" ]; then
    echo "keybits faults: FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# refresh the patched copy and read the bench runs
scripts/keybits_source.sh || { echo "keybits faults: FAIL the patched copy was not made"; exit 1; }
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
[ -n "$period" ] || { echo "keybits faults: FAIL no clock period read from $design"; exit 1; }

# Split the lists of runs that an entry plays in one simulation, so that a line can name the run that
# failed. Each run starts from a reset of its own in either form.
split_runs='
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = entry.split()
    if not words[0].startswith("+test="):
        sys.exit("an entry does not begin with +test=: " + entry)
    rest = [word for word in words[1:] if not word.startswith("+cases=")]
    for name in words[0][len("+test="):].split(","):
        print(" ".join(["+test=" + name] + rest))
'
mapfile -t runs < <(python3 -c "$split_runs" "$design")
if [ ${#runs[@]} -eq 0 ]; then
    echo "keybits faults: FAIL no bench run read from $design"
    exit 1
fi
names=("${selected[@]%%|*}")
echo "keybits faults: ${#runs[@]} runs of $design at $period ns, faults: ${names[*]}"

# Work on a copy of the sources and cases, so that a new copy made meanwhile cannot change them under
# a run.
rm -rf "$work"
mkdir -p "$work/source"
cp -r "$src/rtl" "$src/sim" "$src/tb" "$work/source/"
cp -r "$src/tests/cases" "$work/cases"

# Take the RVT models of the cells that the RTL instantiates and rename them to the LVT names, since the
# kit has four-state models for RVT only.
cells=$work/cells.v
awk '/^primitive altos_latch /{p=1} p{print} p && /^endprimitive/{exit}' "$kit"/asap7sc7p5t_SEQ_RVT_*.v > "$cells"
for cell in $(grep -oh '[A-Za-z0-9]*_ASAP7_75t_L' "$work"/source/rtl/*.v | sort -u); do
    rvt=${cell%_L}_R
    awk -v name="$rvt" '$1 == "module" && $2 == name {p=1} p{print} p && /^endmodule/{exit}' "$kit"/asap7sc7p5t_*_RVT_*.v \
        | sed "s/${rvt}/${cell}/" > "$work/cell.v"
    [ -s "$work/cell.v" ] || { echo "keybits faults: FAIL no model of $cell in $kit"; exit 1; }
    cat "$work/cell.v" >> "$cells"
done
rm -f "$work/cell.v"

# Build one copy of the bench and play every run on it.
# usage: check NAME FOLDER; sets failed_runs and broken_runs
check() {
    local name=$1 folder=$2 n=0 log last
    failed_runs=()
    broken_runs=()
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -j "$threads" --top-module mrtf_tb \
        -Mdir "$folder/obj" -o bench "$folder"/rtl/*.v "$folder/sim/fakeram_256x64.v" "$cells" \
        "$folder/tb/mrtf_tb.sv" > "$folder/build.log" 2>&1 || {
        echo "keybits faults: $name did not build, see $folder/build.log"
        broken_runs=(build)
        return
    }
    for plusargs in "${runs[@]}"; do
        n=$((n + 1))
        log=$folder/run$n.log
        echo "$plusargs" > "$log.args"
        timeout "$run_timeout" "$folder/obj/bench" +verilator+seed+1 $plusargs +cases="$work/cases/" \
            +period_ns="$period" > "$log" 2>&1
        last=$(grep -v '^- ' "$log" | tail -1)
        if grep -q '^BENCH FAIL' "$log"; then
            failed_runs+=("${plusargs%% *}")
        elif [ "$last" != "BENCH PASS" ]; then
            broken_runs+=("${plusargs%% *}")
        fi
    done
}

# check the copy without a fault
echo "keybits faults: building the copy without a fault"
cp -r "$work/source" "$work/base"
check base "$work/base"
if [ ${#failed_runs[@]} -gt 0 ]; then
    echo "keybits faults: FAIL the copy without a fault fails ${failed_runs[*]#+test=}"
fi
if [ ${#broken_runs[@]} -gt 0 ]; then
    echo "keybits faults: FAIL the copy without a fault cannot run ${broken_runs[*]#+test=}"
fi
if [ ${#failed_runs[@]} -gt 0 ] || [ ${#broken_runs[@]} -gt 0 ]; then
    echo "keybits faults: 0 of ${#selected[@]} caught"
    exit 1
fi
echo "keybits faults: the copy without a fault passes all ${#runs[@]} runs"

# check each fault
caught=0
broken=0
for entry in "${selected[@]}"; do
    IFS='|' read -r name file original faulty <<< "$entry"
    folder=$work/$name
    cp -r "$work/source" "$folder"

    # plant the fault, whose original text must occur exactly once
    if ! python3 - "$folder/$file" "$original" "$faulty" <<'EOF'
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("%s: the original text occurs %d times" % (path, text.count(original)))
open(path, "w").write(text.replace(original, faulty))
EOF
    then
        echo "keybits faults: $name NOT PLANTED"
        broken=$((broken + 1))
        continue
    fi
    diff -u "$work/source/$file" "$folder/$file" > "$folder/fault.diff"

    check "$name" "$folder"
    if [ ${#broken_runs[@]} -gt 0 ]; then
        broken=$((broken + 1))
        echo "keybits faults: $name ERROR, ${#broken_runs[@]} runs could not run (${broken_runs[*]#+test=})"
    elif [ ${#failed_runs[@]} -gt 0 ]; then
        caught=$((caught + 1))
        echo "keybits faults: $name caught by ${#failed_runs[@]} of ${#runs[@]} runs (${failed_runs[*]#+test=})"
    else
        echo "keybits faults: $name SURVIVED"
    fi
done

echo "keybits faults: $caught of ${#selected[@]} caught, $broken could not be checked"
[ "$caught" -eq "${#selected[@]}" ] && [ "$broken" -eq 0 ]
