#!/usr/bin/env bash
# Hand-off of one level

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
label=${1:-}

finish() {
    echo "handoff $label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

require() {
    local name
    for name in "$@"; do
        if [ -z "${!name:-}" ]; then
            echo "handoff $label: $name is not set"
            failed=$((failed + 1))
        fi
    done
    [ "$failed" -eq 0 ] || finish
}

# Run one part, time it and judge it by its exit code and its closing line.
part() {
    local name=$1 done_line=$2 log=${log_dir:-$work_dir}/$1.log start status
    shift 2
    start=$(date +%s)
    "$@" >"$log" 2>&1
    status=$?
    grep -E '^(handoff|check|sdc check)' "$log" | grep -v "$done_line"
    if [ "$status" -eq 0 ] && grep -q "^$done_line" "$log"; then
        echo "handoff $label: $name passed in $(( $(date +%s) - start )) s"
        passed=$((passed + 1))
        return 0
    fi
    echo "handoff $label: $name FAILED (exit $status, log $log)"
    tail -5 "$log"
    failed=$((failed + 1))
    return 1
}

# Read one mode's constraints alone with the netlist, Liberty and parasitics of one corner.
check() {
    local views=$1 mode=$2 corner=$3 sdc=${4:-$1/${design}_$2.sdc}
    CHECK_DESIGN=$design CHECK_CORNER=$corner CHECK_NETLIST=$views/$design.v \
        CHECK_SPEF=$views/${design}_$corner.spef CHECK_LIBRARIES=$work_dir/libraries_$corner.txt \
        CHECK_SDC=$sdc $HANDOFF_STA scripts/check_handoff_sdc.tcl
}

router() {
    HANDOFF_DESIGN=$design HANDOFF_DIR=$partial HANDOFF_WORK=$work_dir HANDOFF_SDC_DIR=$sdc_dir \
        HANDOFF_STEP=$1 HANDOFF_MODE=${2:-} HANDOFF_CORNER=${2:-} $HANDOFF_ROUTER flow/handoff.tcl
}

copy() {
    cp "$HANDOFF_DB" "$partial/$design.odb" && cp "$HANDOFF_DEF" "$partial/$design.def" \
        && cp "$HANDOFF_GDS" "$partial/$design.gds" && echo "handoff: copied the database, DEF and GDS" \
        && echo "copy done"
}

# the check on bad inputs, written from a good hand-off of the partition
selftest() {
    require HANDOFF_STA HANDOFF_DIR HANDOFF_WORK HANDOFF_SELFTEST
    design=mrtf_lane
    work_dir=$HANDOFF_WORK
    local views=$HANDOFF_DIR bad_dir=$HANDOFF_SELFTEST
    rm -rf "$bad_dir"
    mkdir -p "$bad_dir"
    log_dir=$bad_dir

    # the good constraints must pass
    if ! part good "sdc check ${design}_shift.sdc SS: [0-9]* passed, 0 failed" check "$views" shift SS; then
        finish
    fi

    # a port that the netlist lacks
    local bad=$bad_dir/${design}_func.sdc
    if cp "$views/${design}_func.sdc" "$bad"; then
        echo 'set_input_delay 100 -clock core_clk [get_ports {col4_valid}]' >>"$bad"
        check "$views" func SS "$bad" >"$bad_dir/port.log" 2>&1
    fi
    if grep -q '^check constraints .*: FAIL' "$bad_dir/port.log" \
        && grep -q "col4_valid' not found" "$bad_dir/port.log"; then
        echo "handoff $label: missing port failed as it must: $(grep -m1 "col4_valid" "$bad_dir/port.log")"
        passed=$((passed + 1))
    else
        echo "handoff $label: missing port FAILED, the check passed it (log $bad_dir/port.log)"
        failed=$((failed + 1))
    fi

    # the project's own constraints, which take their budgets from the sign-off command
    check "$views" func SS "${HANDOFF_SDC_DIR:-constraints}/${design}_func.sdc" >"$bad_dir/names.log" 2>&1
    if grep -q '^check names: FAIL' "$bad_dir/names.log"; then
        echo "handoff $label: sign-off names failed as it must: $(grep -m1 '^check names' "$bad_dir/names.log")"
        passed=$((passed + 1))
    else
        echo "handoff $label: sign-off names FAILED, the check passed them (log $bad_dir/names.log)"
        failed=$((failed + 1))
    fi

    # budgets counted from a register behind a clock gate, in shift
    # The summary registers of the configuration unit are clocked through the summary clock gates.
    bad=$bad_dir/${design}_shift.sdc
    local gated='u_config.gen_summary[0].minimum[12]$_DFF_P_/CLK'
    sed -E "s|-reference_pin \[get_pins \{[^}]+\}\]|-reference_pin [get_pins {$gated}]|" \
        "$views/${design}_shift.sdc" >"$bad"
    check "$views" shift SS "$bad" >"$bad_dir/gated.log" 2>&1
    if grep -q '^check reference .*: FAIL, no clock edge arrives' "$bad_dir/gated.log"; then
        echo "handoff $label: gated reference failed as it must: $(grep -m1 '^check reference' "$bad_dir/gated.log")"
        passed=$((passed + 1))
    else
        echo "handoff $label: gated reference FAILED, the check passed it (log $bad_dir/gated.log)"
        failed=$((failed + 1))
    fi
    finish
}

case "$label" in
    mrtf_lane|mrtf_top) design=$label ;;
    selftest) selftest ;;
    *) echo "usage: $0 mrtf_lane|mrtf_top|selftest" >&2; exit 2 ;;
esac

# check the settings and inputs
require HANDOFF_ROUTER HANDOFF_STA HANDOFF_DB HANDOFF_DEF HANDOFF_GDS HANDOFF_KIT HANDOFF_DIR HANDOFF_WORK
sdc_dir=${HANDOFF_SDC_DIR:-constraints}
out_dir=$HANDOFF_DIR
work_dir=$HANDOFF_WORK
inputs="$HANDOFF_DB $HANDOFF_DEF $HANDOFF_GDS $HANDOFF_KIT/setRC.tcl $HANDOFF_KIT/rcx_patterns.rules"
inputs="$inputs $sdc_dir/${design}_func.sdc $sdc_dir/${design}_shift.sdc"
if [ "$design" = mrtf_top ]; then
    require HANDOFF_PARTITION_DIR
    for corner in SS TT FF; do inputs="$inputs $HANDOFF_PARTITION_DIR/mrtf_lane_$corner.lib"; done
fi
for file in $inputs; do
    if [ ! -r "$file" ]; then
        echo "handoff $label: missing input $file"
        failed=$((failed + 1))
    fi
done
if [ ! -d "$HANDOFF_KIT/lib/NLDM" ]; then
    echo "handoff $label: missing input $HANDOFF_KIT/lib/NLDM"
    failed=$((failed + 1))
fi
[ "$failed" -eq 0 ] || finish

partial=$out_dir.partial
rm -rf "$partial" "$work_dir"
mkdir -p "$partial" "$work_dir"
echo "handoff $label: from $HANDOFF_DB with the kit in $HANDOFF_KIT, into $out_dir"

# copy the layout, then write the views
# Each part needs the ones before it, so the first failure ends the run.
part copy "copy done" copy || finish
part layout "handoff: $design layout done" router layout || finish
part parasitics "handoff: $design parasitics done" router parasitics || finish
for mode in func shift; do
    part "constraints_$mode" "handoff: $design constraints $mode done" router constraints "$mode" || finish
done
for corner in SS TT FF; do
    part "corner_$corner" "handoff: $design corner $corner done" router corner "$corner" || finish
done

# read each mode's constraints alone at every corner
for mode in func shift; do
    for corner in SS TT FF; do
        part "check_${mode}_$corner" "sdc check ${design}_$mode.sdc $corner: [0-9]* passed, 0 failed" \
            check "$partial" "$mode" "$corner"
    done
done
[ "$failed" -eq 0 ] || finish

# record the sources and move the hand-off into place
# The views are written beside the output and moved into place only once every part has passed, so that a
# failed run leaves no partial hand-off behind.
changed=$(git status --porcelain -- "$sdc_dir" flow/handoff.tcl | wc -l)
{
    echo "design $design"
    echo "commit $(git rev-parse --short HEAD), $changed files changed in the constraints and flow/handoff.tcl"
    echo "kit $HANDOFF_KIT"
    echo "constraints $sdc_dir"
    if [ "$design" = mrtf_top ]; then echo "partition views $HANDOFF_PARTITION_DIR"; fi
    sha1sum "$HANDOFF_DB" "$HANDOFF_DEF" "$HANDOFF_GDS"
} >"$partial/sources.txt"
(cd "$partial" && sha1sum -- * >SHA1SUMS)
rm -rf "$out_dir"
mv "$partial" "$out_dir"
echo "handoff $label: views in $out_dir"
finish
