#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off of both, the project's checks
# ============================================================================
# SIGNOFF_RELEASE=1.2, the default, runs Release 1.1's sequence and then the
# 1.5 GHz grade's. 1.1 signs off ECO 1 on the release layout, and 1.0 the
# release layout as it was signed off. One sign-off run at a time.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=${SIGNOFF_RECORD:-}
release=${SIGNOFF_RELEASE:-1.2}
case $release in
    1.0|1.1|1.2) ;;
    *) echo "signoff.sh: SIGNOFF_RELEASE is $release, not 1.0, 1.1 or 1.2" >&2; exit 2 ;;
esac

logs=build/signoff/steps
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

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
    tail -n 1 "$logs/$name.log" | sed 's/^/                    /' | tee -a "$summary"
}

# Layout of both levels
step build          make part top top-gds

if [ "$release" = 1.0 ]; then
    # Release 1.0 as it was signed off, the partition first because the top's
    # levels check reads it
    step signoff_part   signoff run signoff/cfe_part.toml -j "$jobs" $record
    step signoff_top    signoff run signoff/cfe_top.toml -j "$jobs" $record
    for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
        step "$target" make "$target"
    done
    step handoff        make handoff
else
    # ECO 1 on the release layout, with the floorplan and scan check of the
    # ECO's final database and its bad copy, which must fail
    step eco1_sources   make eco1-sources
    step eco1_part      make eco1-part
    step eco1_floorplan make check-floorplan-eco1
    step eco1_plain     make check-floorplan-eco1-fault
    step eco1_top       make eco1-top

    # Sign-off of the ECO layout, the partition first
    step signoff_part   signoff run signoff/cfe_part_eco1.toml -j "$jobs" $record
    step signoff_top    signoff run signoff/cfe_top_eco1.toml -j "$jobs" $record

    # The project's own checks on the ECO layout
    for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
        step "$target" make "eco1-$target"
    done

    # Hand-off views, with the bus plan and budgets that flat timing wrote
    step handoff        make eco1-handoff

    if [ "$release" = 1.2 ]; then
        # The 1.5 GHz grade at both levels, with the floorplan and scan
        # checks of both
        step top_1500            make top-1500
        step part_floorplan_1500 make check-floorplan-part-1500
        step top_floorplan_1500  make check-floorplan-top-1500
        step same_1500           make check-same-1500

        # Sign-off of the grade, the partition first
        step signoff_part_1500   signoff run signoff/cfe_part_1500.toml -j "$jobs" $record
        step signoff_top_1500    signoff run signoff/cfe_top_1500.toml -j "$jobs" $record

        # The project's own checks on the grade's layout
        for target in flat-timing scan-sim xprop-sim gate-latency targets gds-notch; do
            step "g1500-$target" make "g1500-$target"
        done

        step equivalence_1500    make equivalence-1500
        step early_part_1500     make early-part-1500
        step early_top_1500      make early-top-1500

        # Hand-off views, with the bus plan and budgets that flat timing of
        # the grade wrote
        step handoff_1500        make handoff-1500
    fi
fi

echo "wall time $SECONDS s" | tee -a "$summary"
exit $failed
