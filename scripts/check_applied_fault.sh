#!/usr/bin/env bash
# ============================================================================
# check_applied_fault.sh : the applied-list check on a fourth patch
# ============================================================================
# A copy of the sources gets a fourth patch in eco/, sorted after ECO 1's,
# and is patched the way ECO 1's rules did before they named their patches,
# from every eco/*.patch. The applied-list check must fail on that copy.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=build/check_applied_fault
rm -rf "$work"
mkdir -p "$work/copy/eco"
cp -r rtl tb model "$work/copy/"
cp eco/rtl.patch eco/tb.patch eco/model.patch "$work/copy/eco/"

# Fourth patch
cat > "$work/copy/eco/zz_extra.patch" <<'PATCH'
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,3 +1,4 @@
+.. extra line
 .. ===========================================================================
 .. README.rst : reference model, bench cases and bench runs
 .. ===========================================================================
PATCH

patches=$(cd "$work/copy" && ls eco/*.patch | sort)
(cd "$work/copy" && "$root/scripts/eco_sources.sh" out $patches) > "$work/sources.log" 2>&1 \
    || { echo "check_applied_fault: the copy could not be patched" >&2; tail -5 "$work/sources.log" >&2; exit 1; }
if scripts/check_applied.sh "$work/copy/out/applied" eco/model.patch eco/rtl.patch eco/tb.patch; then
    echo "check_applied_fault: the check passed a list with a fourth patch" >&2
    exit 1
fi
echo "PASS applied-list check fails on a fourth patch, as it must"
