#!/usr/bin/env bash
# Patched source copy of release 1.5

# Release 1.4's patched copy is made first, in release 1.5's own folder, and the low-power change's
# patch goes on top of it. It changes only the RTL, so the bench, model and cases are release 1.4's.
# A patch that needs an offset or fuzz, or leaves a rejected hunk, stops the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
patch_dir=${LP_PATCHES:-eco/lp}
src=${LP_SRC:-build/lp/src}

# make release 1.4's copy
KEYBITS_SRC=$src scripts/keybits_source.sh
echo "lp source: release 1.4's patched copy written to $src"

# apply the patches
patches=$(ls "$patch_dir"/*.patch 2>/dev/null | sort)
if [ -z "$patches" ]; then
    echo "lp source: FAIL no patch in $patch_dir" >&2
    exit 1
fi
for file in $patches; do
    case $(basename "$file") in
        rtl*.patch) ;;
        *) echo "lp source: FAIL $file is not an RTL patch; the change leaves bench, model and cases as they are" >&2
           exit 1 ;;
    esac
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
