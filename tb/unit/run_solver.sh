#!/usr/bin/env bash
# ===========================================================================
# run_solver.sh  builds and runs the solver unit testbench
# ===========================================================================
#
# Usage, from anywhere in the checkout:  tb/unit/run_solver.sh [BUILD_FOLDER]

set -u

cd "$(dirname "$0")/../.."

build=${1:-build/solver/unit}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-assign unique --x-initial unique \
       --top-module mws_solver_tb -f tb/unit/mws_solver_tb.f -Mdir "$build/obj" \
       -o mws_solver_tb -j 4 > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each run names its case and the bench options that it adds.
runs=(
  "workload"
  "workload +throttle=1"
  "halt +skip_band=0 +skip_busy=1"
  "halt +skip_band=0 +skip_busy=1 +halt_list=1 +halt_beat=100"
  "workload +reset_at=300"
  "edges +drop_clear=1 +corrupt=1"
  "edges +reset_at=258"
  "halt +skip_band=1 +halt_beat=100"
  "core_reset +pause_after_lists=2"
  "cfg_reset +cfg_change=1"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  set -- $run
  case_name=$1
  shift
  options="$*"
  log="$build/${case_name}${options// /}.log"
  "$build/obj/mws_solver_tb" "+case=tests/cases/$case_name" "$@" > "$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -m 1 'FIGURE solve_cycles' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
