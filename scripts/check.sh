#!/usr/bin/env bash
# ============================================================================
# check.sh : landing checks, run by make check
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# Function (a run exits 0 on PASS, OPEN and PARTIAL)
step lock           signoff lock
step bench_top      signoff run signoff/cfe_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/check_top_function
step bench_part     signoff run signoff/cfe_part.toml --only lock,design,bench --out build/signoff/check_part_function

# Flow at full size through routing and GDS, at both levels
step part_flow      make part
step part_floorplan make check-floorplan-part
step part_early     make early-part
step part_gate      python3 scripts/flow_gate.py cfe_part
step top_flow       make top top-gds
step top_floorplan  make check-floorplan-top
step top_early      make early-top
step top_gate       python3 scripts/flow_gate.py cfe_top
step top_notch      make gds-notch
step equivalence    make equivalence

# ECO 1 on the release layout
step eco1_sources    make eco1-sources
step eco1_part       make eco1-part
step eco1_floorplan  make check-floorplan-eco1
step eco1_plain_flop make check-floorplan-eco1-fault
step eco1_top        make eco1-top
step eco1_bench_part signoff run signoff/cfe_part_eco1.toml --only lock,design,bench --out build/signoff/check_part_eco1_function
step eco1_bench_top  signoff run signoff/cfe_top_eco1.toml  --only lock,design,bench --out build/signoff/check_top_eco1_function
step eco1_equiv      make equivalence-eco1
step eco1_early_part make eco1-early-part
step eco1_early_top  make eco1-early-top
step eco1_notch      make eco1-gds-notch

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
