#!/usr/bin/env bash
# Spare check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

# check the settings
for name in PNR_CMD SPARE_CHECK_DB SPARE_CHECK_LEVEL SPARE_SELFTEST_DIR; do
    if [ -z "${!name:-}" ]; then
        echo "spare self-test: FAIL $name is not set"
        exit 1
    fi
done
work_dir=$SPARE_SELFTEST_DIR
mkdir -p "$work_dir"

passed=0
failed=0
for kind in open_input no_island no_wiring; do
    # make the bad copy
    rm -f "$work_dir/$kind.odb"
    echo "spare self-test $kind: making a bad copy of $SPARE_CHECK_DB"
    if ! SPARE_BAD_FROM=$SPARE_CHECK_DB SPARE_BAD_KIND=$kind SPARE_BAD_TO=$work_dir/$kind.odb \
            $PNR_CMD scripts/spare_check_bad.tcl > "$work_dir/${kind}_bad.log" 2>&1 || [ ! -s "$work_dir/$kind.odb" ]; then
        echo "spare self-test $kind: FAIL no bad copy made, see $work_dir/${kind}_bad.log"
        failed=$((failed + 1))
        continue
    fi
    made=$(grep -m1 "^spare bad: $kind:" "$work_dir/${kind}_bad.log")
    echo "spare self-test $kind: ${made#spare bad: $kind: }"

    # name the expected failures
    # A removed island shows as a gap in the numbering only when no register is left beyond 20 um.
    words=()
    if [ "$kind" = open_input ]; then
        words=("FAIL input $(sed -n 's/.* disconnected \([^ ]*\) from .*/\1/p' <<< "$made") is on nothing")
    elif [ "$kind" = no_wiring ]; then
        for net in $(grep -o 'spare_[0-9]*_\(hi\|lo\)' <<< "$made"); do
            words+=("FAIL tie net $net has no wiring")
        done
    elif [[ "$made" =~ :\ 0\ registers\ then\ beyond ]]; then
        words=("FAIL island $(sed -n 's/.* removed island \([0-9]*\) .*/\1/p' <<< "$made") is missing")
    else
        words=("um from the nearest island, .*, farther than 20 um")
    fi

    # run the check on the copy
    log=$work_dir/${kind}_check.log
    echo "spare self-test $kind: running the check"
    if SPARE_CHECK_DB=$work_dir/$kind.odb SPARE_CHECK_TABLE=$work_dir/${kind}_table.tsv SPARE_CHECK_ISLANDS=$work_dir/${kind}_islands.tsv \
            $PNR_CMD scripts/spare_check.tcl > "$log" 2>&1; then
        echo "spare self-test $kind: FAIL the check passed on the bad copy, see $log"
        failed=$((failed + 1))
        continue
    fi

    # compare the failures
    missing=()
    grep -q "^spare check: FAIL" "$log" || missing+=("spare check: FAIL")
    [ "${#words[@]}" -gt 0 ] || missing+=("a failure named by the bad copy")
    for pattern in "${words[@]}"; do
        grep -q -- "$pattern" "$log" || missing+=("$pattern")
    done
    if [ "${#missing[@]}" -eq 0 ]; then
        for pattern in "${words[@]}"; do
            echo "spare self-test $kind: PASS the check failed with '$pattern'"
        done
        passed=$((passed + 1))
    else
        for pattern in "${missing[@]}"; do
            echo "spare self-test $kind: FAIL the check failed without '$pattern', see $log"
        done
        failed=$((failed + 1))
    fi
done

echo "spare check self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
