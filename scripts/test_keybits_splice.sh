#!/usr/bin/env bash
# Keybits splice cases

set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/keybits
out=${SPLICE_TEST_DIR:-build/keybits/splice_test}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# splice the good case: both changed nets wired, the old M4 wiring gone, every other line kept
if python3 flow/keybits/splice_def.py $cases/edit.def $cases/routed.def $cases/changed_nets.txt "$out/good.def" \
    && grep -q "ROUTED M2 ( 1050 1215 ) ( 3050 \* ) VIA23" "$out/good.def" \
    && grep -q "ROUTED M2 ( 1150 1215 ) ( 5050 \* )" "$out/good.def" \
    && ! grep -q "ROUTED M4 ( 0 5000 )" "$out/good.def" \
    && diff <(grep -v "^    - a \|^    - keybits_k0\|^      + ROUTED M[24] ( [01]\|^      NEW M3 ( 3050" $cases/edit.def) \
            <(grep -v "^    - a \|^    - keybits_k0\|^      + ROUTED M[24] ( [01]\|^      NEW M3 ( 3050" "$out/good.def") > "$out/good.diff"; then
    echo "keybits splice good: PASS, changed nets wired and every other line kept"
    passed=$((passed + 1))
else
    echo "keybits splice good: FAIL (see $out/good.diff)"
    failed=$((failed + 1))
fi

# refuse each bad case with its own message
for pair in "routed_m7:wired on" "routed_pins:other pins" "routed_unwired:no wiring" \
        "routed_missing:missing from a DEF" "routed_via:neither DEF defines"; do
    name=${pair%%:*}
    expect=${pair#*:}
    if python3 flow/keybits/splice_def.py $cases/edit.def $cases/$name.def $cases/changed_nets.txt "$out/$name.def" \
        > "$out/$name.log" 2>&1; then
        echo "keybits splice $name: FAIL, the splice took it"
        failed=$((failed + 1))
    elif grep -q "$expect" "$out/$name.log"; then
        echo "keybits splice $name: PASS, refused ($(tail -n 1 "$out/$name.log"))"
        passed=$((passed + 1))
    else
        echo "keybits splice $name: FAIL, refused without '$expect': $(tail -n 1 "$out/$name.log")"
        failed=$((failed + 1))
    fi
done
echo "keybits splice cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
