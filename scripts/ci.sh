#!/usr/bin/env bash
# ===========================================================================
# ci.sh  checks run on every landing
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
RESULTS=$CI_DIR/results
mkdir -p "$CI_DIR"
: > "$RESULTS"

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# The checks run in tracks that share the machine's 15 cores. The sources
# track takes JOBS. The layout track takes the backend's 8 threads and one
# for a picture or the GDS merge beside them, and splits in two tracks of
# 4 threads once the final stage is done. The thread counts are exported
# rather than given to make, since a count on its command line would also
# replace the backend's own.
JOBS=${JOBS:-6}
LAYOUT_THREADS=8
CHECK_THREADS=4

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

blocked=""

# Each check runs to its end and keeps its log; a check that cannot run
# counts as failed. The tracks print through one lock, so that the lines
# of a check stay together.
check() {
    local name=$1
    shift
    local log="$CI_DIR/$name.log"
    local start=$SECONDS
    local verdict=PASS
    if [ -n "$blocked" ]; then
        echo "not run, since $blocked failed" > "$log"
        verdict=FAIL
    elif ! "$@" > "$log" 2>&1; then
        verdict=FAIL
    fi
    local seconds=$((SECONDS - start))
    {
        flock 9
        echo "$verdict $name $seconds" >> "$RESULTS"
        if [ "$verdict" = PASS ]; then
            printf 'PASS  %-14s %5d s\n' "$name" "$seconds"
        else
            printf 'FAIL  %-14s %5d s  see %s\n' "$name" "$seconds" "$log"
            tail -n 15 "$log" | sed 's/^/      /'
        fi
    } 9>> "$CI_DIR/lock"
}

# The checks that follow read the results of the one named, so they fail
# unrun when it failed
needs() {
    [ -n "$blocked" ] || grep -q "^PASS $1 " "$RESULTS" || blocked=$1
}

# Waits for a check of the layout track, or for the track's end
await() {
    while ! grep -q "^[A-Z]* $1 " "$RESULTS" && kill -0 "$layout_pid" 2> /dev/null; do
        sleep 5
    done
    needs "$1"
}

# ---------------------------------------------------------------------------
# Sources track: model, function and the placed layout
# ---------------------------------------------------------------------------

unit_benches() {
    bash tb/unit/run_regs.sh "$CI_DIR/units/regs" &&
    bash tb/unit/run_solver.sh "$CI_DIR/units/solver" &&
    bash tb/unit/run_warp.sh "$CI_DIR/units/warp"
}

sources_track() {
    export THREADS=$CHECK_THREADS

    check model      python3 model/test_model.py
    check function   signoff run signoff/mws_top.toml --only lock,design,bench,coverage,mutants \
                       --out "$CI_DIR/function" -j "$JOBS"
    check units      unit_benches
    check bad_slack  make check-slack-bad
    check bad_floorplan make check-floorplan-bad

    # Placed layout
    await flow
    check early      signoff run signoff/mws_top.toml --early build/flow/place.def \
                       --out "$CI_DIR/early" -j "$JOBS"
}

# ---------------------------------------------------------------------------
# Layout track: full-size flow to the GDS
# ---------------------------------------------------------------------------

# The route stage stops ahead of detailed routing while setup on the global
# routes misses its bar, and after it while the router leaves violations.
# Either stop passes here only while signoff/pending lists it; any other
# failure of the stage fails.
route_as_far_as_it_goes() {
    if make route; then
        return 0
    fi
    local log=build/flow/logs/route.log
    if grep -q "below the bar" "$log" && grep -q "^flow.route " signoff/pending; then
        echo "route stopped at the setup bar, listed in signoff/pending as flow.route"
        return 0
    fi
    if grep -q "router violations after detailed route" "$log" && grep -q "^mws_top:routing " signoff/pending; then
        echo "route stopped on router violations, listed in signoff/pending as mws_top:routing"
        return 0
    fi
    return 1
}

layout_checks() {
    check slack      make check-slack
    check floorplan  python3 scripts/check_floorplan.py build/flow/final/mws_top.def
    check pins       make check-pins PINS_DEF=build/flow/final/mws_top.def
    check bad_pins   make check-pins-bad PINS_DEF=build/flow/final/mws_top.def
    check equiv      make equiv
    check scan       make scan-sim
    check bad_scan   make scan-sim-broken
    check handoff    make handoff handoff-readback
    check bad_handoff make handoff-readback-bad
    check spares     make spare-cost
    check bad_views  make compare-views-bad
    check clocks     make clock-report
    check bad_clocks make clock-report-bad
}

# Own checks of the targets that the sign-off command does not measure
own_checks() {
    check own        make own-checks
    check bad_own    make own-checks-bad
    check reset_x_netlist make check-reset-x-netlist
}

layout_track() {
    export THREADS=$CHECK_THREADS BACKEND_THREADS=$LAYOUT_THREADS EQUIV_THREADS=$CHECK_THREADS

    # The pictures are drawn beside the clock trees, and the GDS and the
    # final picture beside the extraction, so each of these starts first
    check flow       make -j 2 -O place cts picture
    needs flow
    check route      route_as_far_as_it_goes
    needs route
    check final      make -j 2 -O build/flow/final/mws_top.spef final gds
    needs final

    # Checks of the final layout, in two tracks
    layout_checks &
    local checks_pid=$!
    own_checks &
    local own_pid=$!
    local status=0
    wait "$checks_pid" || status=1
    wait "$own_pid" || status=1
    return "$status"
}

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Each track runs in a process group of its own, so that a stopped run
# stops the tools of every track
set -m
layout_track < /dev/null &
layout_pid=$!
sources_track < /dev/null &
sources_pid=$!
set +m
trap 'kill -- -"$layout_pid" -"$sources_pid" 2> /dev/null; exit 130' INT TERM

status=0
wait "$layout_pid" || { echo "ci: the layout track ended early"; status=1; }
wait "$sources_pid" || { echo "ci: the sources track ended early"; status=1; }

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

passed=$(grep -c '^PASS ' "$RESULTS")
failed=$(grep -c '^FAIL ' "$RESULTS")
if [ "$failed" -gt 0 ]; then
    echo "failed: $(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$RESULTS" | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
echo "wall time $SECONDS s"
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
