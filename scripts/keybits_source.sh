#!/usr/bin/env bash
# Patched source copy of release 1.4

# Release 1.2's patched copy is made first, in the release's own folder, and every patch of the keybits
# change then goes on top of it in name order. A patch that needs an offset or fuzz, or leaves a rejected
# hunk, stops the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
patch_dir=${KEYBITS_PATCHES:-eco/keybits}
src=${KEYBITS_SRC:-build/keybits/src}

# make release 1.2's copy
STR8_SRC=$src scripts/str8_source.sh
echo "keybits source: release 1.2's patched copy written to $src"

# apply the patches
patches=$(ls "$patch_dir"/*.patch 2>/dev/null | sort)
if [ -z "$patches" ]; then
    echo "keybits source: FAIL no patch in $patch_dir" >&2
    exit 1
fi
for file in $patches; do
    log=$src/keybits_$(basename "$file").log
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$src" < "$file" > "$log" 2>&1 || {
        cat "$log" >&2
        echo "keybits source: FAIL $file did not apply" >&2
        exit 1
    }
    if grep -q 'offset\|fuzz' "$log"; then
        cat "$log" >&2
        echo "keybits source: FAIL $file applied only with offset or fuzz" >&2
        exit 1
    fi
    echo "keybits source: applied $file"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep .; then
    echo "keybits source: FAIL rejected hunks" >&2
    exit 1
fi

# write the cases with the patched generator
python3 "$src/model/gen_cases.py" --out "$src/tests/cases" > "$src/keybits_gen_cases.log"
echo "keybits source: cases written to $src/tests/cases by the patched generator"
