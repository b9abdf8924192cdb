#!/usr/bin/env bash
# Keybits stage, step 2: the changed nets on as few layers as route clean

# Each changed layer is a new mask, so the changed nets are routed on M2 and M3 first, and one layer more
# at a time, up to M6, only when the router leaves a wiring fault or a rule marker. PNR_CMD runs a layout
# script and KEYBITS_DIR is the stage's folder.
set -uo pipefail
dir=$KEYBITS_DIR
rm -f "$dir/2_route.def" "$dir/route_layer.txt"

for layer in M3 M4 M5 M6; do
    echo "keybits: routing the changed nets on M2 to $layer"
    if KEYBITS_TOP_LAYER=$layer $PNR_CMD flow/keybits/route.tcl > "$dir/route_$layer.log" 2>&1 \
        && [ -f "$dir/route_check_$layer.rpt" ] && ! grep -q "violation type" "$dir/route_check_$layer.rpt"; then
        grep -h '^keybits:' "$dir/route_$layer.log"
        cp "$dir/2_route_$layer.def" "$dir/2_route.def"
        echo "$layer" > "$dir/route_layer.txt"
        echo "keybits: changed nets routed clean on M2 to $layer"
        exit 0
    fi
    grep -h '^keybits:\|Error' "$dir/route_$layer.log" | tail -n 4
done
echo "keybits: FAIL the changed nets did not route clean on M2 to M6"
exit 1
