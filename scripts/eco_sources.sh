#!/usr/bin/env bash
# ============================================================================
# eco_sources.sh : copies of the released sources with the ECO's patches
# ============================================================================
# Usage: eco_sources.sh OUT_DIR PATCH...
# The released rtl/, tb/ and model/ are copied to OUT_DIR and each patch is
# applied there with no fuzz. rtl/ and tb/ of the checkout are never touched.
# Any patch that does not apply exactly stops the build.
set -euo pipefail
out=$1
shift
rm -rf "$out/rtl" "$out/tb" "$out/model" "$out/applied"
mkdir -p "$out"
cp -r rtl tb model "$out/"
for patch in "$@"; do
    [ -f "$patch" ] || { echo "eco_sources: $patch is missing" >&2; exit 1; }
    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$out" < "$patch" \
        || { echo "eco_sources: $patch does not apply" >&2; exit 1; }
    rejects=$(find "$out" -name '*.rej' | head -1)
    [ -z "$rejects" ] || { echo "eco_sources: $patch left $rejects" >&2; exit 1; }
    echo "$patch" >> "$out/applied"
done
