#!/usr/bin/env bash
# ===========================================================================
# assertions_bad.sh  RTL assertions against planted faults
# ===========================================================================
#
# Usage: scripts/assertions_bad.sh OUT_DIR
# Each unit named in a cases folder is copied with its planted fault, and
# the bench's workload run must fail with each assertion raised: the SRAM
# clock assertion at all 19 macros, the index assertions at least once.

set -u

cd "$(dirname "$0")/.."

out=$1
cases=tests/cases/assertions_bad

# Bench build and workload run on the RTL with the units that FAULT_DIR
# plants faults in. The workload run clocks every unit, and the error limit
# lets every assertion report before the run stops.
run_faulty() {
  local fault_dir=$1
  local build=$out/$(basename "$fault_dir")
  mkdir -p "$build/rtl"
  cp tb/mws_tb.f "$build/faulty.f"

  for edit in "$fault_dir"/*.sed; do
    local unit
    unit=$(basename "$edit" .sed)
    sed -f "$edit" "rtl/$unit.sv" > "$build/rtl/$unit.sv"
    if cmp -s "rtl/$unit.sv" "$build/rtl/$unit.sv"; then
      echo "assertions: $edit no longer changes rtl/$unit.sv"
      return 1
    fi
    sed -i "s|^rtl/$unit\.sv$|$build/rtl/$unit.sv|" "$build/faulty.f"
    if ! grep -q "^$build/rtl/$unit\.sv$" "$build/faulty.f"; then
      echo "assertions: the bench's source list does not name rtl/$unit.sv"
      return 1
    fi
  done

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --top-module mws_tb -f "$build/faulty.f" -Mdir "$build/obj" -o mws_tb -j 4 \
         > "$build/build.log" 2>&1; then
    echo "assertions: the bench did not build, see $build/build.log"
    return 1
  fi

  "$build/obj/mws_tb" +test=workload +period_ns=0.7407 +verilator+error+limit+100000 \
    > "$build/workload.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$build/workload.log"; then
    echo "assertions: the bench passed with the faults of $fault_dir"
    return 1
  fi
}

failed=0

# SRAM clock gates held open
if run_faulty $cases/sram_clock; then
  macros=$(grep 'SRAM clock edge without its chip enable' "$out/sram_clock/workload.log" \
             | grep -o 'mws_tb\.dut\.[][A-Za-z0-9_.]*' | sort -u | wc -l)
  echo "FIGURE assertion_sram_clock_macros $macros"
  if [ "$macros" -ne 19 ]; then
    echo "assertions: SRAM clock assertion raised at $macros of 19 macros"
    failed=1
  fi
else
  failed=1
fi

# Indices counted past their last entries
if run_faulty $cases/index; then
  for message in 'write queue slot past' 'fetch pair past' 'output FIFO slot past'; do
    count=$(grep -c "$message" "$out/index/workload.log")
    echo "FIGURE assertion_raised \"$message\" $count"
    if [ "$count" -eq 0 ]; then
      echo "assertions: \"$message\" never raised"
      failed=1
    fi
  done
else
  failed=1
fi

# Row start without its read step
if run_faulty $cases/row_ready; then
  count=$(grep -c 'row_ready stale without a write or read step' "$out/row_ready/workload.log")
  echo "FIGURE assertion_raised \"row_ready stale\" $count"
  if [ "$count" -eq 0 ]; then
    echo "assertions: \"row_ready stale\" never raised"
    failed=1
  fi
else
  failed=1
fi

[ $failed -eq 0 ] && echo "assertions: every assertion failed on its planted fault"
exit $failed
