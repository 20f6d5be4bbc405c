#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off of both levels and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=${SIGNOFF_RECORD:-}

# Release 1.6 builds Releases 1.1 to 1.5, compares them with their
# checksums, and signs off the ECO 4 partitions and the ECO 5 tops at both
# grades. Release 1.5 builds Releases 1.1 to 1.4, compares them with their
# checksums, and signs off ECO 4 at both grades. Release 1.4 builds Releases
# 1.1 to 1.3 and signs off ECO 3 at both grades. Release 1.3 builds Releases
# 1.1 and 1.2 and signs off ECO 2 at both grades. Release 1.2 is Release
# 1.1's sequence followed by the 1.5 GHz grade's. Release 1.1 signs off ECO 1
# on the release layout, and Release 1.0 repeats the sign-off of the release
# layout.
release=${SIGNOFF_RELEASE:-1.6}
case $release in
    1.0|1.1|1.2|1.3|1.4|1.5|1.6) ;;
    *) echo "signoff.sh: SIGNOFF_RELEASE is $release, not 1.0 to 1.6" >&2; exit 2 ;;
esac

logs=build/signoff/steps
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

# Steps, one at a time
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-19s %-5s %6d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$*" | tee -a "$summary"
    # The step's last line, leaving out the directory lines of make's sub-makes
    grep -Ev '^make\[[0-9]+\]: (Entering|Leaving) directory' "$logs/$name.log" | tail -n 1 \
      | sed 's/^/                    /' | tee -a "$summary"
}

# Layout of both levels
step build          make part top top-gds

if [ "$release" = 1.6 ]; then
    # Releases 1.1 to 1.5, from which ECO 5 starts
    step eco1_sources     make eco1-sources
    step eco1_applied     make check-eco1-applied
    step eco1_layout      make eco1-part eco1-top
    step grade_layout     make top-1500
    step eco2_sources     make eco2-sources
    step eco2_layout      make eco2-top eco2-top-1500
    step eco3_sources     make eco3-sources
    step eco3_layout      make eco3-top eco3-top-1500
    step eco4_sources     make eco4-sources
    step eco4_layout      make eco4-top eco4-top-1500
    step releases_same    scripts/check_releases.sh runs/reports/release_checksums.md5

    # ECO 4 partitions and ECO 5 tops at each grade: own checks, sign-off,
    # hand-off
    step eco5_sources     make eco5-sources
    for grade in "" -1500; do
        suffix=${grade/-/_}
        config=${grade:+_1500}
        step eco4${suffix}_floorplan   make check-floorplan-eco4-part${grade}
        step eco4${suffix}_plain_flop  make check-floorplan-eco4-part${grade}-fault
        step eco4${suffix}_spares_part make check-spares-eco4-part${grade}
        step eco4${suffix}_equiv       make equivalence-eco4-part${grade}
        step eco4${suffix}_gate        python3 scripts/flow_gate.py cfe_part${config}_eco4
        step eco5${suffix}_top         make eco5-top${grade} eco5-top${grade}-start
        step eco5${suffix}_gate        python3 scripts/flow_gate.py cfe_top${config}_eco5
        step eco5${suffix}_spares_top  make check-spares-eco5-top${grade}
        step eco5${suffix}_same        make check-same-eco5${grade}
        step eco5${suffix}_equiv       make equivalence-eco5-top${grade}

        # Partition first, since the top's levels check reads its run
        step signoff_part${suffix}_eco4 signoff run signoff/cfe_part${config}_eco4.toml -j "$jobs" $record
        step signoff_top${suffix}_eco5  signoff run signoff/cfe_top${config}_eco5.toml  -j "$jobs" $record

        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "eco5${suffix}-$target" make "eco5${grade}-$target"
        done
        step eco4${suffix}_early_part  make early-eco4-part${grade}
        step eco5${suffix}_early_top   make early-eco5-top${grade}
        step eco5${suffix}_handoff     make eco5-handoff${grade}
    done
    step eco4_spares_fault make check-spares-eco4-fault
    step eco5_spares_fault make check-spares-eco5-fault
    step eco5_equiv_fault  make equivalence-eco5-top-fault
    step eco4_equiv_fault  make equivalence-eco4-part-fault
elif [ "$release" = 1.5 ]; then
    # Releases 1.1 to 1.4, from which ECO 4 starts
    step eco1_sources     make eco1-sources
    step eco1_applied     make check-eco1-applied
    step eco1_layout      make eco1-part eco1-top
    step grade_layout     make top-1500
    step eco2_sources     make eco2-sources
    step eco2_layout      make eco2-top eco2-top-1500
    step eco3_sources     make eco3-sources
    step eco3_layout      make eco3-top eco3-top-1500
    step releases_same    scripts/check_releases.sh runs/reports/release_checksums_1.4.md5

    # ECO 4 at each grade: layout, own checks, sign-off, hand-off
    step eco4_sources     make eco4-sources
    for grade in "" -1500; do
        suffix=${grade/-/_}
        config=${grade:+_1500}
        step eco4${suffix}_part        make eco4-part${grade}
        step eco4${suffix}_floorplan   make check-floorplan-eco4-part${grade}
        step eco4${suffix}_plain_flop  make check-floorplan-eco4-part${grade}-fault
        step eco4${suffix}_spares_part make check-spares-eco4-part${grade}
        step eco4${suffix}_top         make eco4-top${grade} eco4-top${grade}-start
        step eco4${suffix}_spares_top  make check-spares-eco4-top${grade}
        step eco4${suffix}_same        make check-same-eco4${grade}
        step eco4${suffix}_equiv       make equivalence-eco4-part${grade}

        # Partition first, since the top's levels check reads its run
        step signoff_part${suffix}_eco4 signoff run signoff/cfe_part${config}_eco4.toml -j "$jobs" $record
        step signoff_top${suffix}_eco4  signoff run signoff/cfe_top${config}_eco4.toml  -j "$jobs" $record

        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "eco4${suffix}-$target" make "eco4${grade}-$target"
        done
        step eco4${suffix}_early_part  make early-eco4-part${grade}
        step eco4${suffix}_early_top   make early-eco4-top${grade}
        step eco4${suffix}_handoff     make eco4-handoff${grade}
    done
    step eco4_spares_fault make check-spares-eco4-fault
    step eco4_equiv_fault  make equivalence-eco4-part-fault
elif [ "$release" = 1.4 ]; then
    # Releases 1.1 to 1.3, from which ECO 3 starts
    step eco1_sources     make eco1-sources
    step eco1_applied     make check-eco1-applied
    step eco1_layout      make eco1-part eco1-top
    step grade_layout     make top-1500
    step eco2_sources     make eco2-sources
    step eco2_layout      make eco2-top eco2-top-1500
    step releases_same    scripts/check_releases.sh runs/reports/release_checksums_1.3.md5

    # ECO 3 at each grade: layout, own checks, sign-off, hand-off
    step eco3_sources     make eco3-sources
    for grade in "" -1500; do
        suffix=${grade/-/_}
        config=${grade:+_1500}
        step eco3${suffix}_part        make eco3-part${grade}
        step eco3${suffix}_floorplan   make check-floorplan-eco3-part${grade}
        step eco3${suffix}_plain_flop  make check-floorplan-eco3-part${grade}-fault
        step eco3${suffix}_spares_part make check-spares-eco3-part${grade}
        step eco3${suffix}_top         make eco3-top${grade} eco3-top${grade}-start
        step eco3${suffix}_spares_top  make check-spares-eco3-top${grade}
        step eco3${suffix}_same        make check-same-eco3${grade}
        step eco3${suffix}_equiv       make equivalence-eco3-part${grade}

        # Partition first, since the top's levels check reads its run
        step signoff_part${suffix}_eco3 signoff run signoff/cfe_part${config}_eco3.toml -j "$jobs" $record
        step signoff_top${suffix}_eco3  signoff run signoff/cfe_top${config}_eco3.toml  -j "$jobs" $record

        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "eco3${suffix}-$target" make "eco3${grade}-$target"
        done
        step eco3${suffix}_early_part  make early-eco3-part${grade}
        step eco3${suffix}_early_top   make early-eco3-top${grade}
        step eco3${suffix}_handoff     make eco3-handoff${grade}
    done
    step eco3_spares_fault make check-spares-fault
elif [ "$release" = 1.3 ]; then
    # Releases 1.1 and 1.2, from which ECO 2 starts
    step eco1_sources     make eco1-sources
    step eco1_applied     make check-eco1-applied
    step eco1_layout      make eco1-part eco1-top
    step grade_layout     make top-1500
    step releases_same    scripts/check_releases.sh runs/reports/release_checksums_1.2.md5

    # ECO 2 at each grade: layout, own checks, sign-off, hand-off
    step eco2_sources     make eco2-sources
    for grade in "" -1500; do
        suffix=${grade/-/_}
        config=${grade:+_1500}
        step eco2${suffix}_part        make eco2-part${grade}
        step eco2${suffix}_floorplan   make check-floorplan-eco2-part${grade}
        step eco2${suffix}_plain_flop  make check-floorplan-eco2-part${grade}-fault
        step eco2${suffix}_top         make eco2-top${grade} eco2-top${grade}-start
        step eco2${suffix}_same        make check-same-eco2${grade}
        step eco2${suffix}_equiv       make equivalence-eco2-part${grade}

        # Partition first, since the top's levels check reads its run
        step signoff_part${suffix}_eco2 signoff run signoff/cfe_part${config}_eco2.toml -j "$jobs" $record
        step signoff_top${suffix}_eco2  signoff run signoff/cfe_top${config}_eco2.toml  -j "$jobs" $record

        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "eco2${suffix}-$target" make "eco2${grade}-$target"
        done
        step eco2${suffix}_early_part  make early-eco2-part${grade}
        step eco2${suffix}_early_top   make early-eco2-top${grade}
        step eco2${suffix}_handoff     make eco2-handoff${grade}
    done
elif [ "$release" = 1.0 ]; then
    # Release 1.0 as signed off
    # The partition is signed off first because the top's levels check reads
    # its run.
    step signoff_part   signoff run signoff/cfe_part.toml -j "$jobs" $record
    step signoff_top    signoff run signoff/cfe_top.toml  -j "$jobs" $record
    for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
        step "$target" make "$target"
    done
    step handoff        make handoff
else
    # ECO 1 on the release layout
    # eco1_plain checks a copy of the ECO database with one flop left plain,
    # and passes only when the floorplan check fails on it.
    step eco1_sources   make eco1-sources
    step eco1_part      make eco1-part
    step eco1_floorplan make check-floorplan-eco1
    step eco1_plain     make check-floorplan-eco1-fault
    step eco1_top       make eco1-top

    # ECO sign-off, partition first
    step signoff_part   signoff run signoff/cfe_part_eco1.toml -j "$jobs" $record
    step signoff_top    signoff run signoff/cfe_top_eco1.toml  -j "$jobs" $record

    # Project checks on the ECO layout
    for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
        step "$target" make "eco1-$target"
    done

    # Hand-off views
    # These copy the bus plan and budgets that flat timing wrote, so they
    # come after the checks.
    step handoff        make eco1-handoff

    if [ "$release" = 1.2 ]; then
        # Grade layout, floorplan and drop-in checks
        step top_1500            make top-1500
        step part_floorplan_1500 make check-floorplan-part-1500
        step top_floorplan_1500  make check-floorplan-top-1500
        step same_1500           make check-same-1500

        # Grade sign-off, partition first
        step signoff_part_1500   signoff run signoff/cfe_part_1500.toml -j "$jobs" $record
        step signoff_top_1500    signoff run signoff/cfe_top_1500.toml  -j "$jobs" $record

        # Project checks on the grade layout
        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "g1500-$target" make "g1500-$target"
        done

        # Equivalence and early sign-off
        step equivalence_1500    make equivalence-1500
        step early_part_1500     make early-part-1500
        step early_top_1500      make early-top-1500

        # Grade hand-off views
        step handoff_1500        make handoff-1500
    fi
fi

echo "wall time $SECONDS s" | tee -a "$summary"
exit $failed
