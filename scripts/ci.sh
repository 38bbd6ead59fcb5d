#!/usr/bin/env bash
# ===========================================================================
# ci.sh  checks run on every landing
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
JOBS=${JOBS:-8}
mkdir -p "$CI_DIR"

passed=0
failed=0
failures=()

# Each check runs to its end and keeps its log; a check that cannot run
# counts as failed.
check() {
    local name=$1
    shift
    local log="$CI_DIR/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-14s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-14s %5d s  see %s\n' "$name" $((SECONDS - start)) "$log"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# ---------------------------------------------------------------------------
# Model and function
# ---------------------------------------------------------------------------

check model      python3 model/test_model.py
check function   signoff run signoff/mws_top.toml --only lock,design,bench,coverage,mutants \
                   --out "$CI_DIR/function" -j "$JOBS"

unit_benches() {
    bash tb/unit/run_regs.sh "$CI_DIR/units/regs" &&
    bash tb/unit/run_solver.sh "$CI_DIR/units/solver" &&
    bash tb/unit/run_warp.sh "$CI_DIR/units/warp"
}
check units      unit_benches

# ---------------------------------------------------------------------------
# Full-size flow to the GDS
# ---------------------------------------------------------------------------

check flow       make place picture cts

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
check route      route_as_far_as_it_goes
check final      make final gds
check slack      make check-slack
check bad_slack  make check-slack-bad
check floorplan  python3 scripts/check_floorplan.py build/flow/final/mws_top.def
check bad_floorplan make check-floorplan-bad
check pins       make check-pins PINS_DEF=build/flow/final/mws_top.def
check bad_pins   make check-pins-bad PINS_DEF=build/flow/final/mws_top.def
check early      signoff run signoff/mws_top.toml --early build/flow/place.def \
                   --out "$CI_DIR/early" -j "$JOBS"
check equiv      make equiv
check scan       make scan-sim
check bad_scan   make scan-sim-broken
check handoff    make handoff handoff-readback
check bad_handoff make handoff-readback-bad

# ---------------------------------------------------------------------------
# Own checks of the targets that the sign-off command does not measure
# ---------------------------------------------------------------------------

check own        make own-checks
check bad_own    make own-checks-bad
check reset_x_netlist make check-reset-x-netlist

# ---------------------------------------------------------------------------
# Spares, views and the trial metal-only ECO
# ---------------------------------------------------------------------------

check spares     make spare-cost
check bad_views  make compare-views-bad
check eco_derive make eco-derive eco-derive-null
check bad_eco_derive make eco-derive-bad
check eco_layout make eco-final eco-equiv
check bad_eco_hold make eco-hold-bad

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
