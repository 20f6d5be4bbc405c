#!/usr/bin/env bash
# ============================================================================
# check.sh : landing checks, run by make check
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
mkdir -p "$logs"
rm -f "$logs"/results_*.txt "$logs"/time_*.txt

# ----------------------------------------------------------------------------
# Cores and threads
# ----------------------------------------------------------------------------
# Each grade's chain and each of the four function groups is kept on CPUs of
# its own. On 15 cores the function groups take two cores each, and the
# 1.35 GHz chain takes 4 of the other 7 and the 1.5 GHz chain 3. A bench run
# spends most of its time in one long compile, so four narrow groups finish
# well before one wide one. With fewer than six cores every group shares
# all of them.
cores=$(nproc)

# span FIRST COUNT prints the CPU list of COUNT cores from FIRST
span() {
    echo "$1-$(( $1 + $2 - 1 ))"
}

if [ "$cores" -ge 6 ]; then
    function_width=$(( cores * 2 / 15 ))
    [ "$function_width" -ge 1 ] || function_width=1
    chain_cores=$(( cores - 4 * function_width ))
    cores_1350=$(( (chain_cores + 1) / 2 ))
    cores_1500=$(( chain_cores - cores_1350 ))
    cpus_1350=$(span 0 "$cores_1350")
    cpus_1500=$(span "$cores_1350" "$cores_1500")
    chain_cpus=$(span 0 "$chain_cores")
    function_cpus=()
    for (( i = 0; i < 4; i++ )); do
        function_cpus+=("$(span $(( chain_cores + i * function_width )) "$function_width")")
    done
else
    function_width=$cores
    chain_cores=$cores
    cores_1350=$cores
    cores_1500=$cores
    cpus_1350=$(span 0 "$cores")
    cpus_1500=$cpus_1350
    chain_cpus=$cpus_1350
    function_cpus=("$cpus_1350" "$cpus_1350" "$cpus_1350" "$cpus_1350")
fi

# threads COUNT sets the layout and top threads for COUNT cores
threads() {
    export THREADS=$(( $1 < 8 ? $1 : 8 ))
    export TOP_THREADS=$(( $1 < 6 ? $1 : 6 ))
}
threads "$cores"

# Keep a group on CPUS
pin() {
    taskset -pc "$1" "$BASHPID" > /dev/null \
      || { echo "check.sh: the $group group cannot be kept on CPUs $1" >&2; return 1; }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# step NAME COMMAND... logs to $logs/NAME.log, records PASS or FAIL and sets
# step_status
#
# Every make run evaluates the content stamps of the release partition and
# of the patched sources. The serial steps build them before the chains
# start, so that the chains' makes only read them. Should one of those steps
# fail, both chains would try to build it again, so every make step then
# waits for one make lock and the chains run their make steps in turn.
group=serial
make_lock=

step() {
    local name=$1
    shift
    local start
    if [ "$1" = make ] && [ -n "$make_lock" ]; then
        exec 9>> "$make_lock"
        flock 9
    fi
    start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1 9>&-
    step_status=$?
    exec 9>&-
    # One group prints at a time
    {
        flock 8
        if [ $step_status -eq 0 ]; then
            echo "PASS  $name  ($((SECONDS - start)) s)"
        else
            echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
            tail -n 25 "$logs/$name.log" | sed 's/^/      /'
        fi
    } 8>> "$logs/print.lock"
    if [ $step_status -eq 0 ]; then
        echo "PASS $name" >> "$logs/results_$group.txt"
    else
        echo "FAIL $name" >> "$logs/results_$group.txt"
    fi
}

# shared NAME COMMAND... is a step that builds what both chains read
shared() {
    step "$@"
    [ "$step_status" -eq 0 ] || make_lock=$logs/make.lock
}

# ----------------------------------------------------------------------------
# Lock, patched sources and release partition
# ----------------------------------------------------------------------------
serial_start=$SECONDS
step   lock               signoff lock
shared eco1_sources       make eco1-sources
step   eco1_applied       make check-eco1-applied
step   eco1_applied_fault make check-eco1-applied-fault
shared eco2_sources       make eco2-sources
step   eco3_sources       make eco3-sources
step   eco4_sources       make eco4-sources
shared eco5_sources       make eco5-sources
shared part_flow          make part
echo "$((SECONDS - serial_start))" > "$logs/time_serial.txt"

# ----------------------------------------------------------------------------
# ECO 2 to ECO 5 of one grade
# ----------------------------------------------------------------------------
# eco2_steps SUFFIX GRADE and eco3_steps SUFFIX GRADE, with "" "" for
# 1.35 GHz and _1500 -1500 for 1.5 GHz, and eco4_steps and eco5_steps
# likewise. Each stage's folder is gated for router violations and final
# slack right after the stage.
eco2_steps() {
    local suffix=$1
    local grade=$2
    step eco2${suffix}_part           make eco2-part${grade}
    step eco2${suffix}_part_gate      python3 scripts/flow_gate.py cfe_part${suffix}_eco2
    step eco2${suffix}_floorplan      make check-floorplan-eco2-part${grade}
    step eco2${suffix}_plain_flop     make check-floorplan-eco2-part${grade}-fault
    step eco2${suffix}_top            make eco2-top${grade}
    step eco2${suffix}_top_gate       python3 scripts/flow_gate.py cfe_top${suffix}_eco2
    step eco2${suffix}_same           make check-same-eco2${grade}
    step eco2${suffix}_equiv          make equivalence-eco2-part${grade}
    step eco2${suffix}_early_part     make early-eco2-part${grade}
    step eco2${suffix}_early_top      make early-eco2-top${grade}
}

# The planted spare faults go into copies of the 1.35 GHz partition only.
eco3_steps() {
    local suffix=$1
    local grade=$2
    step eco3${suffix}_part           make eco3-part${grade}
    step eco3${suffix}_part_gate      python3 scripts/flow_gate.py cfe_part${suffix}_eco3
    step eco3${suffix}_floorplan      make check-floorplan-eco3-part${grade}
    step eco3${suffix}_plain_flop     make check-floorplan-eco3-part${grade}-fault
    step eco3${suffix}_spares_part    make check-spares-eco3-part${grade}
    if [ -z "$suffix" ]; then
        step eco3_spares_fault        make check-spares-fault
    fi
    step eco3${suffix}_top            make eco3-top${grade}
    step eco3${suffix}_top_gate       python3 scripts/flow_gate.py cfe_top${suffix}_eco3
    step eco3${suffix}_spares_top     make check-spares-eco3-top${grade}
    step eco3${suffix}_same           make check-same-eco3${grade}
    step eco3${suffix}_equiv          make equivalence-eco3-part${grade}
    step eco3${suffix}_early_part     make early-eco3-part${grade}
    step eco3${suffix}_early_top      make early-eco3-top${grade}
}

# The used-spare fault and the failing proof of the start netlist are made on
# the 1.35 GHz partition only; the proof's fault runs in make signoff, since
# it takes about 17 minutes to give up.
eco4_steps() {
    local suffix=$1
    local grade=$2
    step eco4${suffix}_part           make eco4-part${grade}
    step eco4${suffix}_part_gate      python3 scripts/flow_gate.py cfe_part${suffix}_eco4
    step eco4${suffix}_floorplan      make check-floorplan-eco4-part${grade}
    step eco4${suffix}_spares_part    make check-spares-eco4-part${grade}
    if [ -z "$suffix" ]; then
        step eco4_spares_fault        make check-spares-eco4-fault
    fi
    step eco4${suffix}_equiv          make equivalence-eco4-part${grade}
    step eco4${suffix}_top            make eco4-top${grade}
    step eco4${suffix}_top_gate       python3 scripts/flow_gate.py cfe_top${suffix}_eco4
    if [ -z "$suffix" ]; then
        step eco4_gate_fault          gate_fault
    fi
    step eco4${suffix}_same           make check-same-eco4${grade}
    step eco4${suffix}_early_part     make early-eco4-part${grade}
}

# The used-flop fault and the failing proof of the start netlist are made on
# the 1.35 GHz top only.
eco5_steps() {
    local suffix=$1
    local grade=$2
    step eco5${suffix}_top            make eco5-top${grade}
    step eco5${suffix}_top_gate       python3 scripts/flow_gate.py cfe_top${suffix}_eco5
    step eco5${suffix}_spares_top     make check-spares-eco5-top${grade}
    if [ -z "$suffix" ]; then
        step eco5_spares_fault        make check-spares-eco5-fault
        step eco5_equiv_fault         make equivalence-eco5-top-fault
    fi
    step eco5${suffix}_same           make check-same-eco5${grade}
    step eco5${suffix}_equiv          make equivalence-eco5-top${grade}
    step eco5${suffix}_early_top      make early-eco5-top${grade}
}

# ----------------------------------------------------------------------------
# Flow gate on planted faults
# ----------------------------------------------------------------------------
# gate_fault copies the reports of the 1.35 GHz ECO 4 partition and top
# into case folders under $logs/gate_fault, plants one fault in each and
# requires the gate to fail on it with the expected line. The cases are run
# against an empty list of pending misses, so that no listed miss hides a
# planted one.
gate_scratch=$logs/gate_fault

# gate_copy LEVEL CASE makes a case folder with LEVEL's reports and its DEF
gate_copy() {
    mkdir -p "$gate_scratch/$2"
    cp -r "build/$1/reports" "$gate_scratch/$2/reports" \
      && ln -s "$PWD/build/$1/9_eco.def" "$gate_scratch/$2/9_eco.def"
}

# gate_expect LEVEL CASE TEXT fails unless the gate fails on CASE with TEXT
gate_expect() {
    local output
    if output=$(python3 scripts/flow_gate.py "$1" --reports "$gate_scratch/$2/reports" \
                  --pending "$gate_scratch/pending" 2>&1); then
        echo "$2: the gate passed"
        return 1
    elif ! grep -qF -- "$3" <<< "$output"; then
        echo "$2: the gate failed without \"$3\":"
        echo "$output"
        return 1
    fi
    echo "$2: $(grep -F -- "$3" <<< "$output" | head -n 1)"
}

gate_fault() {
    local failed=0
    local reports
    rm -rf "$gate_scratch"
    mkdir -p "$gate_scratch"
    : > "$gate_scratch/pending"

    # Partition
    gate_copy cfe_part_eco4 part_violation || return 1
    reports=$gate_scratch/part_violation/reports
    printf 'violation type: Short\n\tsrcs: net:planted_a net:planted_b\n\tbbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M2\n' \
      >> "$reports/9_eco_drc.rpt"
    gate_expect cfe_part_eco4 part_violation "FAIL flow_gate_cfe_part_eco4_drc: 1 router violations" || failed=1

    gate_copy cfe_part_eco4 part_setup || return 1
    reports=$gate_scratch/part_setup/reports
    sed -i 's/^worst slack max .*/worst slack max -3.00/' "$reports/9_eco_wns.rpt"
    gate_expect cfe_part_eco4 part_setup "FAIL flow_gate_cfe_part_eco4_slack: setup -3.00 ps in 9_eco_wns.rpt" || failed=1

    gate_copy cfe_part_eco4 part_routed_hold || return 1
    reports=$gate_scratch/part_routed_hold/reports
    sed -i -E 's/^(routed +shift +FF +hold +).*/\1-0.4/' "$reports/9_eco_timing.rpt"
    gate_expect cfe_part_eco4 part_routed_hold "FAIL flow_gate_cfe_part_eco4_slack: routed shift FF hold -0.4 ps" || failed=1

    gate_copy cfe_part_eco4 part_no_routed || return 1
    reports=$gate_scratch/part_no_routed/reports
    sed -i '/^routed /d' "$reports/9_eco_timing.rpt"
    gate_expect cfe_part_eco4 part_no_routed "table ends with stage global, not routed" || failed=1

    gate_copy cfe_part_eco4 part_short_table || return 1
    reports=$gate_scratch/part_short_table/reports
    sed -i -E '/^routed +func +FF +setup /d' "$reports/9_eco_timing.rpt"
    gate_expect cfe_part_eco4 part_short_table "stage routed has no row for func FF setup" || failed=1

    gate_copy cfe_part_eco4 part_unconstrained || return 1
    reports=$gate_scratch/part_unconstrained/reports
    sed -i 's/^worst slack min .*/worst slack min INF/' "$reports/9_eco_wns.rpt"
    gate_expect cfe_part_eco4 part_unconstrained "slack INF, no constrained path" || failed=1

    gate_copy cfe_part_eco4 part_unparsed || return 1
    reports=$gate_scratch/part_unparsed/reports
    echo "routed   func   SS" >> "$reports/9_eco_timing.rpt"
    gate_expect cfe_part_eco4 part_unparsed "line not understood: routed   func   SS" || failed=1

    gate_copy cfe_part_eco4 part_missing || return 1
    rm "$gate_scratch/part_missing/reports/9_eco_drc.rpt"
    gate_expect cfe_part_eco4 part_missing "no routing report" || failed=1

    # Top, which routes nothing
    gate_copy cfe_top_eco4 top_views_setup || return 1
    reports=$gate_scratch/top_views_setup/reports
    sed -i -E 's/^(views +func +SS +setup +).*/\1-2.5/' "$reports/9_eco_repair.rpt"
    gate_expect cfe_top_eco4 top_views_setup "FAIL flow_gate_cfe_top_eco4_slack: views func SS setup -2.5 ps" || failed=1

    gate_copy cfe_top_eco4 top_final_hold || return 1
    reports=$gate_scratch/top_final_hold/reports
    sed -i 's/^worst slack min .*/worst slack min -1.20/' "$reports/8_final_ff_wns.rpt"
    gate_expect cfe_top_eco4 top_final_hold "FAIL flow_gate_cfe_top_eco4_slack: hold -1.20 ps in 8_final_ff_wns.rpt" || failed=1

    # The base line names a planted DEF, which the stage's DEF cannot match.
    gate_copy cfe_top_eco4 top_changed_def || return 1
    reports=$gate_scratch/top_changed_def/reports
    echo "planted" > "$gate_scratch/top_changed_def/base.def"
    sed -i "s|^base .*|base        $gate_scratch/top_changed_def/base.odb|" "$reports/9_eco_repair.rpt"
    gate_expect cfe_top_eco4 top_changed_def "the stage routes nothing, yet" || failed=1

    return $failed
}

# ----------------------------------------------------------------------------
# 1.35 GHz chain
# ----------------------------------------------------------------------------
chain_1350() {
    threads "$cores_1350"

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
    step eco1_part_gate  python3 scripts/flow_gate.py cfe_part_eco1
    step eco1_floorplan  make check-floorplan-eco1
    step eco1_plain_flop make check-floorplan-eco1-fault
    step eco1_top        make eco1-top
    step eco1_top_gate   python3 scripts/flow_gate.py cfe_top_eco1
    step eco1_equiv      make equivalence-eco1
    step eco1_early_part make eco1-early-part
    step eco1_early_top  make eco1-early-top
    step eco1_notch      make eco1-gds-notch

    # ECO 2 to ECO 5
    eco2_steps "" ""
    eco3_steps "" ""
    eco4_steps "" ""
    eco5_steps "" ""
}

# ----------------------------------------------------------------------------
# 1.5 GHz chain
# ----------------------------------------------------------------------------
chain_1500() {
    threads "$cores_1500"

    # Grade flow at both levels
    step g1500_flow           make top-1500
    step g1500_part_floorplan make check-floorplan-part-1500
    step g1500_top_floorplan  make check-floorplan-top-1500
    step g1500_part_gate      python3 scripts/flow_gate.py cfe_part --reports build/cfe_part_1500/reports
    step g1500_top_gate       python3 scripts/flow_gate.py cfe_top --reports build/cfe_top_1500/reports
    step g1500_equiv          make equivalence-1500
    step g1500_early_part     make early-part-1500
    step g1500_early_top      make early-top-1500
    step g1500_notch          make g1500-gds-notch

    # ECO 2 to ECO 5
    eco2_steps _1500 -1500
    eco3_steps _1500 -1500
    eco4_steps _1500 -1500
    eco5_steps _1500 -1500
}

# ----------------------------------------------------------------------------
# Function groups
# ----------------------------------------------------------------------------
# These runs build nothing, so they take no make lock. A sign-off run exits
# 0 on PASS, OPEN and PARTIAL alike. The mutant and coverage run is made on
# the delivered RTL, the top of Release 1.6 (ECO 5). With two jobs on a
# shared machine it took 3,128 s, since its bench, coverage and mutant
# builds compile one after the other at 11 to 15 minutes each. Each ECO 3
# bench took 550 to 700 s and each other release run about a minute in a
# trial of the whole set, and the ECO 4 benches are taken as the ECO 3 ones.
# The bench runs of Releases 1.1 to 1.5 are left to the sign-off sequences
# of those releases, whose benches the ECO 5 bench extends, except the ECO 4
# partitions', which Release 1.6 keeps.
#
# A bench compile of the ECO 5 sources reached 18 GB and one of the ECO 4
# sources takes up to about 10 GB, so at most two compiles go at once: four
# at once were killed for memory in a trial beside other runs. The mutant
# run keeps a slot of its own in function_1 from the start, and the other
# groups take turns at the bench_slots left, so that they end at about the
# same time as function_1.
bench_slots=1
bench() {
    local slot
    while :; do
        for (( slot = 1; slot <= bench_slots; slot++ )); do
            exec 7>> "$logs/bench_slot_$slot.lock"
            if flock -n 7; then
                step "$@"
                exec 7>&-
                return
            fi
            exec 7>&-
        done
        sleep 5
    done
}

function_1() {
    local jobs=(-j "$function_width")
    step  eco5_bench_top       signoff run signoff/cfe_top_eco5.toml       "${jobs[@]}" --only lock,design,bench,mutants,coverage --out build/signoff/check_top_eco5_function
}

function_2() {
    local jobs=(-j "$function_width")
    bench eco4_bench_part      signoff run signoff/cfe_part_eco4.toml      "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_eco4_function
    bench bench_part           signoff run signoff/cfe_part.toml           "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_function
    bench bench_top            signoff run signoff/cfe_top.toml            "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_function
}

function_3() {
    local jobs=(-j "$function_width")
    bench eco4_1500_bench_part signoff run signoff/cfe_part_1500_eco4.toml "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_1500_eco4_function
    bench g1500_bench_part     signoff run signoff/cfe_part_1500.toml      "${jobs[@]}" --only lock,design,bench --out build/signoff/check_part_1500_function
}

function_4() {
    local jobs=(-j "$function_width")
    bench eco5_1500_bench_top  signoff run signoff/cfe_top_1500_eco5.toml  "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_1500_eco5_function
    bench g1500_bench_top      signoff run signoff/cfe_top_1500.toml       "${jobs[@]}" --only lock,design,bench --out build/signoff/check_top_1500_function
}

# ----------------------------------------------------------------------------
# Groups side by side
# ----------------------------------------------------------------------------
# start_group NAME CPUS FUNCTION runs FUNCTION in the background as group
# NAME, kept on CPUS, and records its wall time
declare -A group_names
start_group() {
    (
        group=$1
        start=$SECONDS
        pin "$2" && "$3"
        status=$?
        echo "$((SECONDS - start))" > "$logs/time_$1.txt"
        exit $status
    ) &
    group_names[$!]=$1
}

# A group that stops before its last step fails the run.
broken=""
wait_groups() {
    local pid
    for pid in "$@"; do
        wait "$pid" || broken="$broken ${group_names[$pid]}"
    done
}

functions=()
for i in 1 2 3 4; do
    start_group function_$i "${function_cpus[$((i - 1))]}" function_$i
    functions+=($!)
done

chains=()
start_group chain_1350 "$cpus_1350" chain_1350; chains+=($!)
start_group chain_1500 "$cpus_1500" chain_1500; chains+=($!)
wait_groups "${chains[@]}"

# ----------------------------------------------------------------------------
# Drop-in check of the grade
# ----------------------------------------------------------------------------
# It compares the grade's abstracts and placements with ECO 1's, so it runs
# once both chains have ended. Its make goals are then up to date; a layout
# that a chain failed to build is built again here or fails.
drop_in() {
    threads "$chain_cores"
    step g1500_same make eco1-part eco1-top top-1500 check-same-1500
}
start_group drop_in "$chain_cpus" drop_in
wait_groups $!
wait_groups "${functions[@]}"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=$(cat "$logs"/results_*.txt | grep -c '^PASS ')
failed=$(cat "$logs"/results_*.txt | grep -c '^FAIL ')
failures=$(cat "$logs"/results_*.txt | sed -n 's/^FAIL / /p' | tr -d '\n')

echo
echo "group times"
for name in serial chain_1350 chain_1500 drop_in function_1 function_2 function_3 function_4; do
    printf '  %-20s %6s s\n' "$name" "$(cat "$logs/time_$name.txt" 2>/dev/null || echo -)"
done
printf '  %-20s %6s s\n' total "$SECONDS"

echo
[ -n "$broken" ] && echo "groups that did not finish:$broken"
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ -z "$broken" ]
