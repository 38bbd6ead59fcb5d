#!/usr/bin/env bash
# ===========================================================================
# run_regs.sh  builds and runs the register file unit testbench
# ===========================================================================
#
# Usage, from anywhere in the checkout:  tb/unit/run_regs.sh [BUILD_FOLDER]

set -u

cd "$(dirname "$0")/../.."

build=${1:-build/regs/unit}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-assign unique --x-initial unique \
       --top-module mws_regs_tb -f tb/unit/mws_regs_tb.f -Mdir "$build/obj" \
       -o mws_regs_tb -j 4 > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

"$build/obj/mws_regs_tb" > "$build/run.log" 2>&1
tail -n 5 "$build/run.log"
grep -q '^BENCH PASS' "$build/run.log"
