#!/usr/bin/env bash
# ============================================================================
# check.sh : landing checks, run by make check
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
mkdir -p "$logs"
rm -f "$logs"/results_*.txt

# ----------------------------------------------------------------------------
# Cores and threads
# ----------------------------------------------------------------------------
# The make steps take the first half of the cores, rounded up, and the
# function runs take the rest (8 and 7 of 15). The early sign-off runs use
# whatever cores they are given, so they share the make steps' half.
cores=$(nproc)
function_cores=$(( cores / 2 ))
make_cores=$(( cores - function_cores ))
[ "$function_cores" -ge 1 ] || function_cores=1
[ "$make_cores" -ge 1 ] || make_cores=1
export THREADS=$(( make_cores < 8 ? make_cores : 8 ))
export TOP_THREADS=$(( make_cores < 6 ? make_cores : 6 ))
make_cpus=0-$(( make_cores - 1 ))
function_cpus=$make_cores-$(( cores - 1 ))
[ "$cores" -ge 2 ] || function_cpus=0

# Keep a group on CPUS
pin() {
    taskset -pc "$1" "$BASHPID" > /dev/null \
      || { echo "check.sh: the $group group cannot be kept on CPUs $1" >&2; return 1; }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# step NAME COMMAND... logs to $logs/NAME.log and records PASS or FAIL
#
# Every make run evaluates the content stamps of the release partition and
# of the patched sources, so two make processes must never run at the same
# time. A make step waits for the make lock, and its time counts from then.
group=serial

step() {
    local name=$1
    shift
    local start status
    if [ "$1" = make ]; then
        exec 9>> "$logs/make.lock"
        flock 9
    fi
    start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1 9>&-
    status=$?
    exec 9>&-
    # One group prints at a time
    {
        flock 8
        if [ $status -eq 0 ]; then
            echo "PASS  $name  ($((SECONDS - start)) s)"
        else
            echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
            tail -n 25 "$logs/$name.log" | sed 's/^/      /'
        fi
    } 8>> "$logs/print.lock"
    if [ $status -eq 0 ]; then
        echo "PASS $name" >> "$logs/results_$group.txt"
    else
        echo "FAIL $name" >> "$logs/results_$group.txt"
    fi
}

# ----------------------------------------------------------------------------
# Lock, patched sources and release partition
# ----------------------------------------------------------------------------
# The grade reads the release partition and the patched sources, so these
# run before the groups.
step lock           signoff lock
step eco1_sources   make eco1-sources
step eco1_applied   make check-eco1-applied
step eco1_applied_fault make check-eco1-applied-fault
step eco2_sources   make eco2-sources
step part_flow      make part

# ----------------------------------------------------------------------------
# Release and ECO 1 group
# ----------------------------------------------------------------------------
group_release() {
    # Release flow at both levels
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
    step eco1_part       make eco1-part
    step eco1_floorplan  make check-floorplan-eco1
    step eco1_plain_flop make check-floorplan-eco1-fault
    step eco1_top        make eco1-top
    step eco1_equiv      make equivalence-eco1
    step eco1_early_part make eco1-early-part
    step eco1_early_top  make eco1-early-top
    step eco1_notch      make eco1-gds-notch
}

# ----------------------------------------------------------------------------
# 1.5 GHz grade group
# ----------------------------------------------------------------------------
group_grade() {
    step g1500_flow           make top-1500
    step g1500_part_floorplan make check-floorplan-part-1500
    step g1500_top_floorplan  make check-floorplan-top-1500
    step g1500_part_gate      python3 scripts/flow_gate.py cfe_part --reports build/cfe_part_1500/reports
    step g1500_top_gate       python3 scripts/flow_gate.py cfe_top --reports build/cfe_top_1500/reports
    step g1500_equiv          make equivalence-1500
    step g1500_early_part     make early-part-1500
    step g1500_early_top      make early-top-1500
    step g1500_notch          make g1500-gds-notch
}

# ----------------------------------------------------------------------------
# Function group
# ----------------------------------------------------------------------------
# These runs build nothing, so they take no make lock. A sign-off run exits
# 0 on PASS, OPEN and PARTIAL alike.
group_function() {
    local jobs=(-j "$function_cores")
    step bench_top        signoff run signoff/cfe_top.toml       "${jobs[@]}" --only lock,design,bench,mutants,coverage --out build/signoff/check_top_function
    step bench_part       signoff run signoff/cfe_part.toml      "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_function
    step eco1_bench_part  signoff run signoff/cfe_part_eco1.toml "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_eco1_function
    step eco1_bench_top   signoff run signoff/cfe_top_eco1.toml  "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_eco1_function
    step g1500_bench_part signoff run signoff/cfe_part_1500.toml "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_1500_function
    step g1500_bench_top  signoff run signoff/cfe_top_1500.toml  "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_1500_function
    step eco2_bench_part  signoff run signoff/cfe_part_eco2.toml "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_eco2_function
    step eco2_bench_top   signoff run signoff/cfe_top_eco2.toml  "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_eco2_function
    step eco2_1500_bench_part signoff run signoff/cfe_part_1500_eco2.toml "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_1500_eco2_function
    step eco2_1500_bench_top  signoff run signoff/cfe_top_1500_eco2.toml  "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_1500_eco2_function
}

# Groups side by side
pids=()
names=()
( group=release;  pin "$make_cpus" && group_release )      & pids+=($!); names+=(release)
( group=grade;    pin "$make_cpus" && group_grade )        & pids+=($!); names+=(grade)
( group=function; pin "$function_cpus" && group_function ) & pids+=($!); names+=(function)

# A group that stops before its last step fails the run.
broken=""
for i in "${!pids[@]}"; do
    wait "${pids[$i]}" || broken="$broken ${names[$i]}"
done

# ----------------------------------------------------------------------------
# Drop-in check of the grade
# ----------------------------------------------------------------------------
# It compares the grade's abstracts and placements with ECO 1's, so it runs
# once both groups have built their layouts. Its make goals are then up to
# date; a layout that a group failed to build is built again here or fails.
group=serial
step g1500_same make eco1-part eco1-top top-1500 check-same-1500

# ----------------------------------------------------------------------------
# ECO 2 at both grades
# ----------------------------------------------------------------------------
# Each grade's ECO starts from the layouts that the groups above built, so
# these steps come last. They hold the make lock one at a time.
group_eco2() {
    local suffix=$1
    local grade=$2
    step eco2${suffix}_part           make eco2-part${grade}
    step eco2${suffix}_floorplan      make check-floorplan-eco2-part${grade}
    step eco2${suffix}_plain_flop     make check-floorplan-eco2-part${grade}-fault
    step eco2${suffix}_top            make eco2-top${grade}
    step eco2${suffix}_same           make check-same-eco2${grade}
    step eco2${suffix}_equiv          make equivalence-eco2-part${grade}
    step eco2${suffix}_early_part     make early-eco2-part${grade}
    step eco2${suffix}_early_top      make early-eco2-top${grade}
}
group=eco2
group_eco2 "" ""
group_eco2 _1500 -1500

# Summary
passed=$(cat "$logs"/results_*.txt | grep -c '^PASS ')
failed=$(cat "$logs"/results_*.txt | grep -c '^FAIL ')
failures=$(cat "$logs"/results_*.txt | sed -n 's/^FAIL / /p' | tr -d '\n')

echo
[ -n "$broken" ] && echo "groups that did not finish:$broken"
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ -z "$broken" ]
