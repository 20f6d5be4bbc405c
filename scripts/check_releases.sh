#!/usr/bin/env bash
# ============================================================================
# check_releases.sh : released layouts against their recorded checksums
# ============================================================================
# The final DEFs and netlists of the earlier releases must rebuild bit for
# bit: Releases 1.1 and 1.2 for Release 1.3, and Releases 1.1 to 1.3 for
# Release 1.4. A missing file or any difference fails.
set -uo pipefail
cd "$(dirname "$0")/.."
list=${1:-runs/reports/release_checksums.md5}
[ -s "$list" ] || { echo "FAIL release checksums: $list is missing" >&2; exit 1; }
if md5sum --check --strict "$list"; then
    echo "PASS release checksums: $(grep -c . "$list") files equal to $list"
else
    echo "FAIL release checksums: a released layout differs from $list" >&2
    exit 1
fi
