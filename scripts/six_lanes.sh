#!/usr/bin/env bash
# Release 1.5.2 and release 1.6 built at six and at eight lanes
#
# The top is written by scripts/gen_mrtf_top.py for the chosen lane count and committed as rtl/mrtf_top.v;
# every release's patches then go on it. For each count this writes the top into a scratch copy of the
# sources, makes release 1.5.2's and release 1.6's patched copies there with the project's own scripts, and
# elaborates each copy's mrtf_top with its partition and SRAM model. The eight-lane top must equal the
# committed one, so that the eight-lane copies are the delivered ones.
#
# Usage: ELABORATE='command' scripts/six_lanes.sh OUT
# ELABORATE is run with ELAB_MODEL (the SRAM model), ELAB_CELLS (models of the cells that the RTL
# instantiates) and ELAB_FILES (the RTL, the top first) set, and must exit 0 only where the design
# elaborates. Every step must pass; the last line says which failed.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:?usage: scripts/six_lanes.sh OUT}
: "${ELABORATE:?ELABORATE is not set}"
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

top_files="mrtf_top.v top_clocking.v top_pstat.v top_config.v top_broadcast.v top_prune.v clock_mux.v clock_gate.v
    reset_sync.v key_normalize.v"
lane_files="mrtf_lane.v lane_config.v lane_ingress.v lane_align.v lane_keys.v lane_hash.v lane_minmax.v lane_bloom.v
    lane_result.v skid_buffer.v bloom_sram.v sram_clock_gate.v"
failed=""

# Take the kit's RVT models of the cells that the RTL instantiates, under their LVT names, since the kit
# has Verilog models for RVT only.
if [ -z "${FLOW_HOME:-}" ]; then
    echo "six lanes: FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/cells.v
awk '/^primitive altos_latch /{p=1} p{print} p && /^endprimitive/{exit}' "$kit"/asap7sc7p5t_SEQ_RVT_*.v > "$cells"
for cell in $(cat rtl/*.v eco/*/rtl*.patch | grep -oh '[A-Za-z0-9]*_ASAP7_75t_L' | sort -u); do
    rvt=${cell%_L}_R
    model=$(awk -v name="$rvt" '$1 == "module" && $2 == name {p=1} p{print} p && /^endmodule/{exit}' \
        "$kit"/asap7sc7p5t_*_RVT_*.v)
    [ -n "$model" ] || { echo "six lanes: FAIL no model of $cell in the kit"; exit 1; }
    echo "${model//$rvt/$cell}" >> "$cells"
done

fail() {
    echo "six lanes: FAIL $1"
    failed="$failed $1"
}

for lanes in 8 6; do
    tree=$out/tree$lanes
    mkdir -p "$tree/tests"
    cp -r rtl tb model sim scripts eco "$tree/"
    cp -r tests/cases tests/repair "$tree/tests/"
    if ! python3 scripts/gen_mrtf_top.py "$lanes" "$tree/rtl/mrtf_top.v" > "$out/gen$lanes.log" 2>&1; then
        cat "$out/gen$lanes.log"
        fail "gen$lanes"
        continue
    fi
    if [ "$lanes" = 8 ] && ! cmp -s "$tree/rtl/mrtf_top.v" rtl/mrtf_top.v; then
        fail "gen8: the generated eight-lane top differs from rtl/mrtf_top.v"
    fi
    count=$(grep -c '^    mrtf_lane ' "$tree/rtl/mrtf_top.v" || true)
    [ "$count" = "$lanes" ] || fail "gen$lanes: $count partition instances in the generated top"

    # the patched copies by the project's scripts
    for release in lp wide; do
        case $release in
            lp) script=lp_source.sh; var=LP_SRC; model=fakeram_256x64.v ;;
            wide) script=wide_source.sh; var=WIDE_SRC; model=fakeram7_256x256.v ;;
        esac
        src=$out/$release$lanes
        if ! env "$var=$src" "$tree/scripts/$script" > "$out/$release$lanes.src.log" 2>&1; then
            tail -n 20 "$out/$release$lanes.src.log"
            fail "$release$lanes: the patched copy was not made"
            continue
        fi
        files=""
        for file in $top_files $lane_files; do
            files="$files $src/rtl/$file"
        done
        if ELAB_MODEL=$src/sim/$model ELAB_CELLS=$cells ELAB_FILES="${files# }" bash -c "$ELABORATE" > "$out/$release$lanes.elab.log" 2>&1; then
            echo "six lanes: $release at $lanes lanes: copy made and mrtf_top elaborated"
        else
            tail -n 20 "$out/$release$lanes.elab.log"
            fail "$release$lanes: mrtf_top did not elaborate"
        fi
    done
done

if [ -n "$failed" ]; then
    echo "six lanes: FAIL:$failed"
    exit 1
fi
echo "six lanes: PASS, release 1.5.2 and release 1.6 at six and eight lanes"
