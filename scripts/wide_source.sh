#!/usr/bin/env bash
# Patched source copy of release 1.6

set -euo pipefail
cd "$(dirname "$0")/.."
patch_dir=${WIDE_PATCHES:-eco/wide}
src=${WIDE_SRC:-build/wide/src}

# make release 1.5's copy
LP_SRC=$src scripts/lp_source.sh
echo "wide source: release 1.5's patched copy written to $src"

# list the patches
patches=$(ls "$patch_dir"/*.patch 2>/dev/null | sort)
if [ -z "$patches" ]; then
    echo "wide source: FAIL no patch in $patch_dir" >&2
    exit 1
fi

# Refuse a patch that touches anything outside rtl/ before any is applied, because the wide-memory
# change keeps release 1.5's bench, model and cases.
for file in $patches; do
    case $(basename "$file") in
        rtl*.patch) ;;
        *) echo "wide source: FAIL $file is not an RTL patch" >&2
           exit 1 ;;
    esac
    outside=$(grep -E '^(\+\+\+|---) ' "$file" | awk '{print $2}' | grep -v -E '^[ab]/rtl/[^/]+\.v$' | sort -u || true)
    if [ -n "$outside" ]; then
        echo "wide source: FAIL $file touches files outside rtl/: $(echo $outside)" >&2
        exit 1
    fi
done

# apply the patches
for file in $patches; do
    log=$src/wide_$(basename "$file").log
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$src" < "$file" > "$log" 2>&1 || {
        cat "$log" >&2
        echo "wide source: FAIL $file did not apply" >&2
        exit 1
    }
    if grep -q 'offset\|fuzz' "$log"; then
        cat "$log" >&2
        echo "wide source: FAIL $file applied only with offset or fuzz" >&2
        exit 1
    fi
    echo "wide source: applied $file"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep .; then
    echo "wide source: FAIL rejected hunks" >&2
    exit 1
fi
