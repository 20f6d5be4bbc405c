#!/usr/bin/env bash
# ============================================================================
# check_applied.sh : patches applied to a source copy, against a list
# ============================================================================
# Usage: check_applied.sh APPLIED PATCH...
# Passes only when APPLIED names exactly the PATCHes, in that order.
set -euo pipefail
applied=$1
shift
[ -f "$applied" ] || { echo "FAIL applied list: $applied is missing" >&2; exit 1; }
expected=$(printf '%s\n' "$@")
if [ "$(cat "$applied")" != "$expected" ]; then
    echo "FAIL applied list: $applied differs from the expected patches" >&2
    diff <(echo "$expected") "$applied" >&2 || true
    exit 1
fi
echo "PASS applied list: $applied names exactly $*"
