#!/usr/bin/env bash
# ===========================================================================
# run.sh  builds the testbench in Verilator and runs it
# ===========================================================================
#
# Usage: tb/run.sh [RUN ...], every run when none is named

set -u

cd "$(dirname "$0")/.."

build=build/bench
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload half idle backpressure core_reset cfg_reset edges sequence start_reset
        first_band)
fi
period_ns=0.7407

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module mws_tb -f tb/mws_tb.f -Mdir "$build/obj" -o mws_tb -j 4 \
       > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  "$build/obj/mws_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
       && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %5d.%d s  %s\n' "$run" "$result" $((milliseconds / 1000)) \
    $((milliseconds % 1000 / 100)) "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
total=$(( ($(date +%s%N) - total_start) / 1000000 ))

printf 'total %d.%d s\n' $((total / 1000)) $((total % 1000 / 100))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
