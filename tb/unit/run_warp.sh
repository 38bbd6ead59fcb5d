#!/usr/bin/env bash
# ===========================================================================
# run_warp.sh  builds and runs the warp path unit testbench
# ===========================================================================
#
# Usage, from anywhere in the checkout:  tb/unit/run_warp.sh [BUILD_FOLDER]

set -u

cd "$(dirname "$0")/../.."

build=${1:-build/warp/unit}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-assign unique --x-initial unique \
       --top-module mws_warp_tb -f tb/unit/mws_warp_tb.f -Mdir "$build/obj" \
       -o mws_warp_tb -j 4 > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Full bands check the band time and that ready stays high at full rate.
runs=(
  "+grid=2"
  "+grid=1 +bands=2 +seed=5"
  "+grid=3 +rows=500"
  "+grid=0 +rows=100"
  "+grid=1 +bands=2 +rows=300 +input_rate=85 +output_rate=70 +seed=3"
  "+grid=1 +rows=200 +input_rate=50 +output_rate=50 +seed=9"
  "+grid=2 +rows=300 +ready0=60000 +output_rate=90"
  "+grid=1 +bands=4 +rows=100 +skip"
  "+grid=2 +bands=4 +rows=100 +skip +skip_band=2 +seed=7"
  "+grid=1 +bands=3 +rows=100 +lost_b +seed=11"
  "+grid=1 +bands=2 +rows=200 +skip +reset=100000"
  "+grid=1 +rows=100 +errors"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/run${run// /}.log"
  "$build/obj/mws_warp_tb" $run > "$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -E '^band [0-9]+ seam' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
