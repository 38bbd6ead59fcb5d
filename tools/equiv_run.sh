#!/usr/bin/env bash
# ===========================================================================
# equiv_run.sh  eqcheck of a layout netlist against the RTL
# ===========================================================================
#
# Usage: tools/equiv_run.sh NETLIST WORK_DIR [broken]

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "equiv_run: usage: tools/equiv_run.sh NETLIST WORK_DIR [broken]"
  exit 1
fi

netlist=$(realpath "$1")
variant=${3:-plain}
threads=${EQUIV_THREADS:-8}
wall_s=${EQUIV_WALL_S:-600}
stages=$(realpath "$SYNTH_DIR/stages")

# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real work folder with its inputs one below
mkdir -p "$2"
work_dir=$(realpath "$2")
rm -rf "$work_dir/in" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in"

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $MACROS; do
  libraries+=("$lib_dir/$macro.lib")
done

# ---------------------------------------------------------------------------
# Reference, netlist copy and hints
# ---------------------------------------------------------------------------

lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides lose them
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN_TOP" -I "$RTL_DIR" "${lib_options[@]}" \
  --remove-port scan_out --findings "$work_dir/in/ref.findings" \
  -o "$work_dir/in/ref.v" $RTL_FILES

tclsh tools/equiv_netlist.tcl "$netlist" "$work_dir/in/net.v" "$variant"

# Hard links keep the stages below the work folder without a copy
cp -al "$stages" "$work_dir/in/stages" 2>/dev/null || cp -a "$stages" "$work_dir/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# The two clocks are timed together, so the rule against new pulses on
# clocks and resets is off. The reference holds x where the RTL reads past
# the end of an array, and golden_x lets the netlist take any value there.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

cd "$work_dir"
start=$SECONDS
status=0
eqcheck --config job.yaml || status=$?
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null || echo none)
echo "equiv_run: eqcheck exit $status, verdict $verdict, $((SECONDS - start)) s"

# Only an exit of 0 passes the netlist. The broken copy passes only where
# eqcheck finds the difference, not where it gives up or refuses the input.
if [ "$variant" = broken ]; then
  expected="1 NOT-EQUIVALENT"
else
  expected="0 EQUIVALENT"
fi
if [ "$status $verdict" != "$expected" ]; then
  echo "equiv_run: FAIL, expected exit and verdict $expected"
  exit 1
fi
echo "equiv_run: PASS"
