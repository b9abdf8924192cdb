#!/usr/bin/env bash
# SRAM input paths of a partition's sign-off run

# usage: sram_paths.sh SIGNOFF_FOLDER NETLIST SDC [CORNER ...]
# Times every input pin of every SRAM but its clock with the static timer, on the netlist and the
# parasitics and Liberty of the run's own corners, and prints the worst setup and hold slack and the
# library check at each corner. It fails when a corner cannot be read or a slack is negative.
set -uo pipefail
cd "$(dirname "$0")/.."
run=${1:?usage: sram_paths.sh SIGNOFF_FOLDER NETLIST SDC [CORNER ...]}
netlist=${2:?netlist}
sdc=${3:?sdc}
shift 3
corners=${*:-SS FF}
STA=${STA:-sta}
work=${SRAM_PATHS_DIR:-$run/sram_paths}
mkdir -p "$work"
status=0

for corner in $corners; do
    script=$work/$corner.tcl
    log=$work/$corner.log

    # take the corner's libraries from the run's own timing script
    python3 - "$run/timing/func/$corner/sta.tcl" "$run/parasitics/$corner.spef" "$netlist" "$sdc" > "$script" <<'PY' || { echo "sram paths $corner: FAIL no timing script or parasitics in $run"; status=1; continue; }
import os, re, sys
timing, spef, netlist, sdc = sys.argv[1:5]
match = re.search(r"set ::so::libs \[list (.*?)\]\n", open(timing).read())
if not match or not os.path.exists(spef):
    sys.exit(1)
print("foreach lib [list %s] { read_liberty $lib }" % match.group(1))
print("read_verilog %s" % netlist)
print("link_design mrtf_lane")
print("read_spef %s" % spef)
print("read_sdc %s" % sdc)
print("""set pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![string match */clk $pin]} { lappend pins $pin }
    }
}
puts "sram pins: [llength $pins]"
report_checks -to $pins -path_delay max -digits 2
report_checks -to $pins -path_delay min -digits 2""")
PY

    # time the corner and read the two worst paths
    timeout 600 "$STA" -no_splash -exit "$script" > "$log" 2>&1
    pins=$(sed -n 's/^sram pins: \([0-9]*\)/\1/p' "$log")
    slacks=($(grep -E '^ +-?[0-9.]+ +slack \((MET|VIOLATED)\)' "$log" | awk '{print $1}'))
    checks=($(grep -E 'library (setup|hold) time' "$log" | awk '{print $1}'))
    if [ -z "$pins" ] || [ "$pins" -eq 0 ] || [ ${#slacks[@]} -ne 2 ] || [ ${#checks[@]} -ne 2 ]; then
        echo "sram paths $corner: FAIL the timer's report could not be read ($log)"
        status=1
        continue
    fi
    verdict=PASS
    for slack in "${slacks[@]}"; do
        awk -v s="$slack" 'BEGIN { exit !(s < 0) }' && verdict=FAIL
    done
    [ "$verdict" = PASS ] || status=1
    echo "sram paths $corner: $verdict $pins pins, setup slack ${slacks[0]} ps (check ${checks[0]#-} ps), hold slack ${slacks[1]} ps (check ${checks[1]} ps)"
done
exit $status
