#!/usr/bin/env bash
# Build step runner

# Run a step unless the content of its inputs and its command are unchanged
# since its last success. Dates are not compared, because a new checkout gives
# every file a new date.
# usage: stage.sh STAMP "INPUT FILES" COMMAND...
set -euo pipefail
stamp=$1
inputs=$2
shift 2

# refuse a missing input
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "step $(basename "$stamp"): missing input $file" >&2
        exit 1
    fi
done

# hash the command and the inputs
sum=$( { echo "$*"; for file in $inputs; do sha1sum "$file"; done; } | sha1sum | cut -d' ' -f1)

# skip an unchanged step
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "step $(basename "$stamp"): inputs unchanged, kept"
    exit 0
fi

# run it and record the inputs
rm -f "$stamp"
echo "step $(basename "$stamp"): running"
start=$(date +%s)
bash -c "$*"
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "step $(basename "$stamp"): done in $(( $(date +%s) - start )) s"
