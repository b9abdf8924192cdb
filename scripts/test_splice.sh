#!/usr/bin/env bash
# Spare splice cases

set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/spare
out=${SPLICE_TEST_DIR:-build/spare/splice_test}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# splice the good case: the tie net wired, the supply pin moved after the signal pins, every other line kept
if python3 flow/spare/splice_def.py $cases/spares.def $cases/routed.def "$out/good.def" \
    && grep -q "ROUTED M2 ( 1050 1215 )" "$out/good.def" \
    && grep -A 9 "^PINS" "$out/good.def" | tail -n 1 | grep -q "^    - VDD " \
    && diff <(grep -v "spare_00_lo\|ROUTED M2 ( 1050\|NEW M3 ( 1250" $cases/spares.def | sort) \
            <(grep -v "spare_00_lo\|ROUTED M2 ( 1050\|NEW M3 ( 1250" "$out/good.def" | sort) > "$out/good.diff"; then
    echo "splice good: PASS, tie net wired and every other line kept"
    passed=$((passed + 1))
else
    echo "splice good: FAIL (see $out/good.diff)"
    failed=$((failed + 1))
fi

# refuse each bad case with its own message
for pair in "routed_m4:wired on" "routed_pins:other pins" "routed_unwired:no wiring"; do
    name=${pair%%:*}
    expect=${pair#*:}
    if python3 flow/spare/splice_def.py $cases/spares.def $cases/$name.def "$out/$name.def" > "$out/$name.log" 2>&1; then
        echo "splice $name: FAIL, the splice took it"
        failed=$((failed + 1))
    elif grep -q "$expect" "$out/$name.log"; then
        echo "splice $name: PASS, refused ($(tail -n 1 "$out/$name.log"))"
        passed=$((passed + 1))
    else
        echo "splice $name: FAIL, refused without '$expect': $(tail -n 1 "$out/$name.log")"
        failed=$((failed + 1))
    fi
done
echo "splice cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
