#!/usr/bin/env bash
# ===========================================================================
# scan_sim.sh  scan shift simulation of a gate netlist
# ===========================================================================
#
# Usage: scripts/scan_sim.sh "SIMULATOR COMMAND" NETLIST CHAINS WORK_DIR

set -uo pipefail

cd "$(dirname "$0")/.."

chain_count=16

fail() {
  echo "scan_sim: $1"
  echo "0 passed, $chain_count failed"
  exit 1
}

[ $# -eq 4 ] || fail "usage: scripts/scan_sim.sh \"SIMULATOR COMMAND\" NETLIST CHAINS WORK_DIR"
simulator=$1
netlist=$2
chains=$3
work=$4
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

[ -n "$simulator" ] || fail "no simulator command given"
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Every standard cell comes from its SS Liberty function. Yosys leaves out
# the clock gate, whose model the testbench library holds.
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no SS Liberty for $group $vt in $platform/lib/NLDM"
    libraries+=("read_liberty -ignore_miss_func $file;")
  done
done
yosys -q -l "$work/cells.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"

models=(tb/models/ICGx1_ASAP7_75t_L.sv tb/models/ICGx1_ASAP7_75t_SL.sv tb/models/fakeram_256x128.sv
        tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv)

# Every cell of the netlist must have a model
defined=$(cat "$work/cells.v" "${models[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(awk '/^ [A-Za-z][A-Za-z0-9_]* / && $3 ~ /^\(/ {print $1}' "$netlist" | sort -u)
missing=$(comm -13 <(echo "$defined") <(echo "$used"))
[ -z "$missing" ] || fail "no model for: $(echo $missing)"

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------

# Flops of each chain in the stitched order; lockup latches add no cycle
lengths=$(awk '!/^#/ && $5 ~ /^SDF/ {count[$1]++}
               END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' "$chains")
[ -n "$lengths" ] || fail "$chains lists no scan flop"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The cell models and the netlist carry no time unit, so the testbench's is
# set ahead of all files
echo '`timescale 1ns / 1ps' > "$work/timescale.v"
printf '%s\n' "$work/timescale.v" "$work/cells.v" "${models[@]}" "$netlist" \
  tb/scan/scan_shift_tb.sv > "$work/files.f"

# The command is a word list from the make include, so it is split here
$simulator -f "$work/files.f" --top scan_shift_tb $lengths > "$work/run.log" 2>&1
status=$?
grep -E '^(chain |scan_shift_tb)' "$work/run.log"

last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
[ -n "$last" ] || fail "the simulation gave no result (exit $status), see $work/run.log"
[ $status -eq 0 ] || echo "scan_sim: the simulator exited with $status, see $work/run.log"
echo "$last"
[ $status -eq 0 ] && [ "$last" = "$chain_count passed, 0 failed" ]
