#!/usr/bin/env bash
# Repair cases of release 1.5

# usage: run.sh [repair|all]
# The simulator's command comes from the make include of the tools in
# SIMULATE, which reads SIM_TOP, SIM_INCLUDE, SIM_FILES and SIM_ARGS.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-repair}
case $mode in
    repair|all) ;;
    *) echo "usage: run.sh [repair|all]"; exit 2 ;;
esac
REPAIR_SOURCE=${REPAIR_SOURCE:-build/lp/src}
REPAIR_BUILD=${REPAIR_BUILD:-build/lp/repair}
REPAIR_DESIGN=${REPAIR_DESIGN:-designs/mrtf_top_lp.json}
SIM_TIMEOUT=${SIM_TIMEOUT:-300}
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${KIT:?KIT must name the platform folder}"
copy=$REPAIR_BUILD/source

# copy the source, so that a new copy made meanwhile cannot change a run
rm -rf "$REPAIR_BUILD"
mkdir -p "$copy/tests"
for part in rtl sim tb model tests/cases; do
    [ -d "$REPAIR_SOURCE/$part" ] || { echo "repair bench: FAIL no $REPAIR_SOURCE/$part"; echo "0 passed, 1 failed"; exit 1; }
done
cp -r "$REPAIR_SOURCE/rtl" "$REPAIR_SOURCE/sim" "$REPAIR_SOURCE/tb" "$REPAIR_SOURCE/model" "$copy/"
cp -r "$REPAIR_SOURCE/tests/cases" "$copy/tests/cases"
echo "repair bench: source copied from $REPAIR_SOURCE"

# apply the bench patch unless the copy already carries it
if grep -q 'F_COL_HOLD' "$copy/tb/mrtf_tb.sv"; then
    echo "repair bench: the copy's testbench already carries eco/lp/bench.patch"
else
    log=$REPAIR_BUILD/bench_patch.log
    if ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$copy" < eco/lp/bench.patch > "$log" 2>&1 \
        || grep -q 'offset\|fuzz' "$log"; then
        cat "$log"
        echo "repair bench: FAIL eco/lp/bench.patch does not apply cleanly to $REPAIR_SOURCE"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "repair bench: applied eco/lp/bench.patch"
fi

# write the cases with the copy's model
python3 tests/repair/gen_cases.py --model "$copy/model" --out "$copy/tests/cases" \
    || { echo "repair bench: FAIL the cases were not written"; echo "0 passed, 1 failed"; exit 1; }

# make the models of the kit cells
cells=$REPAIR_BUILD/kit_cells.v
python3 scripts/scan_shift/cell_models.py --kit "$KIT" --out "$cells" > /dev/null \
    || { echo "repair bench: FAIL no cell models from $KIT"; echo "0 passed, 1 failed"; exit 1; }

# List the runs, each with its plusargs but +cases. A repair run that the
# design description lists takes its entry there, for the same seed.
runs=$(python3 - "$REPAIR_DESIGN" "$mode" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
if not period:
    sys.exit("no clock period in " + sys.argv[1])
listed = {}
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    if not words[0].startswith("+test="):
        sys.exit("an entry does not begin with +test=: " + entry)
    listed[words[0][len("+test="):]] = words
repair = {"owed_beats": 21, "held_rows": 22, "page_latency": 23}
names = list(repair)
if sys.argv[2] == "all":
    names += [name for name in listed if name not in repair]
for name in names:
    words = listed[name] if name in listed else ["+test=%s" % name, "+seed=%d" % repair[name]]
    rest = [word for word in words if not word.startswith("+cases=")]
    print(name, " ".join(rest + ["+period_ns=%s" % period]))
EOF
) || { echo "repair bench: FAIL no runs read from $REPAIR_DESIGN"; echo "0 passed, 1 failed"; exit 1; }

# play every run and judge it by the testbench's last line and the exit code
passed=0
failed=0
while read -r name plusargs; do
    log=$REPAIR_BUILD/$name.log
    start=$(date +%s)
    SIM_TOP=mrtf_tb SIM_INCLUDE=$copy SIM_ARGS="$plusargs +cases=$copy/tests/cases/" \
        SIM_FILES="$copy/tb/mrtf_tb.sv $(echo "$copy"/rtl/*.v) $copy/sim/fakeram_256x64.v $cells" \
        timeout "$SIM_TIMEOUT" bash -c "$SIMULATE" > "$log" 2>&1 < /dev/null
    status=$?
    verdict=$(grep '^BENCH ' "$log" | tail -1)
    summary=$(grep "^run .*: [0-9]* cycles" "$log" | tail -1 | sed 's/^run [^:]*: //')
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "repair bench, run $name: PASS ($summary), $(( $(date +%s) - start )) s"
        passed=$((passed + 1))
    else
        echo "repair bench, run $name: FAIL (${verdict:-no verdict}, exit $status), $(( $(date +%s) - start )) s"
        [ "$status" -eq 124 ] && echo "repair bench, run $name: timed out after $SIM_TIMEOUT s"
        grep -m 12 -e '^ERROR' -e '^  lane' -e '^  statistics' "$log"
        [ -z "$verdict" ] && tail -5 "$log"
        failed=$((failed + 1))
    fi
done <<< "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
