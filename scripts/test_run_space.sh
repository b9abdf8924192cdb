#!/usr/bin/env bash
# Self-test of the disk check of whole runs
set -uo pipefail
cd "$(dirname "$0")/.."

# check a target that fits
if ( source scripts/run_space.sh; RUN_SIZE_GB[spare]=0; space_check spare ) > /dev/null; then
    echo "run space self-test: a target of 0 GB starts"
else
    echo "run space self-test: FAIL a target of 0 GB was stopped"; exit 1
fi

# check a target far larger than any disk
output=$( ( source scripts/run_space.sh; RUN_SIZE_GB[spare]=1000000; space_check spare; echo "not stopped" ) 2>&1 )
if grep -q '^disk: STOP signoff-spare' <<< "$output" && ! grep -q 'not stopped' <<< "$output"; then
    echo "run space self-test: PASS a target of 1,000,000 GB is stopped before its first step"
else
    echo "run space self-test: FAIL a target of 1,000,000 GB was not stopped"; echo "$output"; exit 1
fi
