#!/usr/bin/env bash
# Patched source copy of release 1.2

# Release 1.1's RTL, bench, model and case generator stay as they are. This copies them to the release's
# source folder, applies every patch of the ECO in name order, and writes the bench's cases there with the
# patched generator. A patch that does not apply cleanly stops the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
patch_dir=${STR8_PATCHES:-eco/str8}
src=${STR8_SRC:-build/str8/src}

# copy the release 1.1 sources
rm -rf "$src"
mkdir -p "$src/tests"
cp -r rtl tb model sim "$src/"
cp -r tests/cases "$src/tests/cases"
echo "str8 source: copied rtl, tb, model, sim and tests/cases to $src"

# apply the patches
patches=$(ls "$patch_dir"/*.patch 2>/dev/null | sort)
if [ -z "$patches" ]; then
    echo "str8 source: FAIL no patch in $patch_dir" >&2
    exit 1
fi
for file in $patches; do
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$src" < "$file" > "$src/$(basename "$file").log" 2>&1 || {
        cat "$src/$(basename "$file").log" >&2
        echo "str8 source: FAIL $file did not apply" >&2
        exit 1
    }
    if grep -q 'offset\|fuzz' "$src/$(basename "$file").log"; then
        cat "$src/$(basename "$file").log" >&2
        echo "str8 source: FAIL $file applied only with offset or fuzz" >&2
        exit 1
    fi
    echo "str8 source: applied $file"
done
find "$src" -name '*.rej' -o -name '*.orig' | grep . && { echo "str8 source: FAIL rejected hunks" >&2; exit 1; }

# write the cases with the patched generator
python3 "$src/model/gen_cases.py" --out "$src/tests/cases" > "$src/gen_cases.log"
echo "str8 source: cases written to $src/tests/cases by the patched generator"
