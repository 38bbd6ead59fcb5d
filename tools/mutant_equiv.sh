#!/usr/bin/env bash
# ===========================================================================
# mutant_equiv.sh  eqcheck of a mutated unit against the original
# ===========================================================================
#
# Usage: tools/mutant_equiv.sh CASE_DIR WORK_DIR [bad]

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "mutant_equiv: usage: tools/mutant_equiv.sh CASE_DIR WORK_DIR [bad]"
  exit 1
fi

case_dir=$(realpath "$1")
name=$(basename "$case_dir")
variant=${3:-plain}
threads=${MUTANT_THREADS:-4}
wall_s=${MUTANT_WALL_S:-900}
hints_file=tools/mutant_hints/$name.lec

export MUTANT_THREADS=$threads

fail() {
  echo "mutant_equiv: $name FAIL, $1"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

# One sed script, named after the unit that it mutates
shopt -s nullglob
edits=("$case_dir"/*.sed)
shopt -u nullglob
[ ${#edits[@]} -eq 1 ] || fail "$case_dir needs exactly one sed script"
unit=$(basename "${edits[0]}" .sed)
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
[ -f "$RTL_DIR/$unit.sv" ] || fail "no unit $RTL_DIR/$unit.sv"

# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real work folder with its inputs one below
mkdir -p "$2"
work_dir=$(realpath "$2")
rm -rf "$work_dir"/in "$work_dir"/src "$work_dir"/*.yaml "$work_dir"/*.json \
       "$work_dir"/*.log "$work_dir"/*.out "$work_dir"/*.vcd
mkdir -p "$work_dir/in" "$work_dir/src"

sed -f "${edits[0]}" "$RTL_DIR/$unit.sv" > "$work_dir/src/$unit.sv"
changed=$(diff "$RTL_DIR/$unit.sv" "$work_dir/src/$unit.sv" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || fail "${edits[0]} changes $changed lines of $unit.sv, not one"
{ diff "$RTL_DIR/$unit.sv" "$work_dir/src/$unit.sv" || true; } | sed "s/^/mutant_equiv: $name /"

original_files=()
mutant_files=()
for file in $RTL_FILES; do
  original_files+=("$(realpath "$file")")
  if [ "$(basename "$file")" = "$unit.sv" ]; then
    mutant_files+=("$work_dir/src/$unit.sv")
  else
    mutant_files+=("$(realpath "$file")")
  fi
done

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

lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
library_list=$(printf "'%s', " "${libraries[@]}")

# ---------------------------------------------------------------------------
# References and gates
# ---------------------------------------------------------------------------

gatesyn ref --top "$unit" -I "$RTL_DIR" "${lib_options[@]}" \
  --findings "$work_dir/in/ref_original.findings" \
  -o "$work_dir/in/ref_original.v" "${original_files[@]}"
gatesyn ref --top "$unit" -I "$RTL_DIR" "${lib_options[@]}" \
  --findings "$work_dir/in/ref_mutant.findings" \
  -o "$work_dir/in/ref_mutant.v" "${mutant_files[@]}"

gatesyn tools/mutant_gates.tcl "$unit" "$work_dir/in/original.gates.v" "${original_files[@]}"
gatesyn tools/mutant_gates.tcl "$unit" "$work_dir/in/mutant.gates.v" "${mutant_files[@]}"

# A relation between the two copies' registers, where the mutant stores
# another code, guides the search. eqcheck proves it and does not take it
# on trust.
hints_line=""
if [ -f "$hints_file" ]; then
  mkdir -p "$work_dir/in/hints"
  cp "$hints_file" "$work_dir/in/hints/hints.lec"
  hints_line="hints: ['in/hints']"
fi

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

# The line buffer passes scan_mode to its SRAMs as well
constants="scan_en: 0"
if grep -Eq '^\s*input\s+logic\s+scan_mode,' "$RTL_DIR/$unit.sv"; then
  constants="$constants, scan_mode: 0"
fi

# Every job starts from the same reset and compares the outputs in every
# cycle after it. The references hold x where the RTL reads past the end
# of an array, and golden_x lets the gates take any value there.
write_job() {
  local job=$1 golden=$2 candidate=$3 extra=$4
  cat > "$work_dir/$job.yaml" <<EOF
input_paths:
  - [$golden]
  - [$candidate]
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${library_list%, }]
mode: reset
fine_cells: both
clock: ['core_clk']
reset: {rst: 1, rst_port: 1}
reset_cycles: 2
constants: {$constants}
threads: $threads
budget_wall_s: $wall_s
report_json: '$job.json'
log_file: '$job.log'
trace_vcd: '$job.vcd'
$extra
EOF
}

reference_keys=$(printf 'coarse_cells: true\ngolden_x: dont_care')
write_job mutant "'in/original.gates.v'" "'in/mutant.gates.v'" "$hints_line"
write_job original "'in/ref_original.v', 'in/ref_original.v.boxes'" \
  "'in/original.gates.v', 'in/ref_original.v.boxes'" "$reference_keys"
write_job lowered "'in/ref_mutant.v', 'in/ref_mutant.v.boxes'" \
  "'in/mutant.gates.v', 'in/ref_mutant.v.boxes'" "$reference_keys"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# eqcheck starts more workers than its threads key, and a certificate
# checker beside them, so each run is held to that many cores
cores=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")

run_job() {
  local job=$1 expected=$2 start=$SECONDS status=0 verdict
  taskset -c "$cores" timeout $((wall_s + 120)) eqcheck --config "$job.yaml" > "$job.out" 2>&1 || status=$?
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
              "$job.json" 2>/dev/null || echo none)
  echo "mutant_equiv: $name $job eqcheck exit $status, verdict $verdict, $((SECONDS - start)) s"
  { grep -h 'Verdict:' "$job.out" || true; } | sed 's/^.*Verdict:/mutant_equiv:  /' | cut -c1-400
  if [ -f "$job.json" ]; then
    python3 - "$job.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report["comparison"]["differences"]:
    print(f"mutant_equiv:   differs at {difference['golden']} in frame {difference.get('frames')}, "
          f"{report['comparison']['difference_kind']}")
if report.get("hints") not in (None, "", "none"):
    print(f"mutant_equiv:   hints: {report['hints'][:300]}")
EOF
  fi
  if [ "$status $verdict" != "$expected" ]; then
    echo "mutant_equiv: $name $job expected exit and verdict $expected"
    return 1
  fi
}

# Only an exit of 0 passes. The bad case passes only where eqcheck finds
# the mutant different, not where it gives up or refuses the input.
cd "$work_dir"
if [ "$variant" = bad ]; then
  run_job mutant "1 NOT-EQUIVALENT" || fail "see $work_dir"
  echo "mutant_equiv: $name PASS, the mutant differs"
  exit 0
fi

# The gates stand for the RTL once both references are proved against them
run_job mutant "0 EQUIVALENT" || fail "see $work_dir"
failed=0
run_job original "0 EQUIVALENT" || failed=1
run_job lowered "0 EQUIVALENT" || failed=1
[ $failed -eq 0 ] || fail "see $work_dir"
echo "mutant_equiv: $name PASS"
