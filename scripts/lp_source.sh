#!/usr/bin/env bash
# Patched source copy of release 1.5

# Release 1.4's patched copy is made first, in release 1.5's own folder, and release 1.5's patches go on
# top of it: the RTL patches in name order, then the bench patch. The bench's own cases are then written
# by their generator from the copy's model. A patch that needs an offset or fuzz, or leaves a rejected hunk,
# stops the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
patch_dir=${LP_PATCHES:-eco/lp}
src=${LP_SRC:-build/lp/src}

# make release 1.4's copy
KEYBITS_SRC=$src scripts/keybits_source.sh
echo "lp source: release 1.4's patched copy written to $src"

# list the patches, RTL first
rtl_patches=$(ls "$patch_dir"/rtl*.patch 2>/dev/null | sort || true)
bench_patches=$(ls "$patch_dir"/bench*.patch 2>/dev/null | sort || true)
if [ -z "$rtl_patches" ]; then
    echo "lp source: FAIL no RTL patch in $patch_dir" >&2
    exit 1
fi
for file in "$patch_dir"/*.patch; do
    case $(basename "$file") in
        rtl*.patch) allowed='^[ab]/rtl/[^/]+\.v$' ;;
        bench*.patch) allowed='^[ab]/tb/mrtf_tb\.sv$' ;;
        *) echo "lp source: FAIL $file is neither an RTL nor a bench patch" >&2
           exit 1 ;;
    esac
    outside=$(grep -E '^(\+\+\+|---) ' "$file" | awk '{print $2}' | grep -v -E "$allowed" | sort -u || true)
    if [ -n "$outside" ]; then
        echo "lp source: FAIL $file touches files it may not: $(echo $outside)" >&2
        exit 1
    fi
done

# apply the patches
for file in $rtl_patches $bench_patches; do
    log=$src/lp_$(basename "$file").log
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$src" < "$file" > "$log" 2>&1 || {
        cat "$log" >&2
        echo "lp source: FAIL $file did not apply" >&2
        exit 1
    }
    if grep -q 'offset\|fuzz' "$log"; then
        cat "$log" >&2
        echo "lp source: FAIL $file applied only with offset or fuzz" >&2
        exit 1
    fi
    echo "lp source: applied $file"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep .; then
    echo "lp source: FAIL rejected hunks" >&2
    exit 1
fi

# write the bench's own cases beside the generated ones
python3 tests/repair/gen_cases.py --model "$src/model" --out "$src/tests/cases" > "$src/repair_cases.log" 2>&1 || {
    cat "$src/repair_cases.log" >&2
    echo "lp source: FAIL the bench's own cases were not written" >&2
    exit 1
}
echo "lp source: bench's own cases written to $src/tests/cases"
