# ===========================================================================
# mutant_gates.tcl  gatesyn lowering of one unit to generic gates
# ===========================================================================
#
# Usage: gatesyn tools/mutant_gates.tcl TOP OUT.gates.v SOURCES..

lassign $argv top out_file
set sources [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(MUTANT_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Constant and equal registers stay, so that the original and the mutant
# keep the same flops under the same names
set_register_policy keep
set_keep_registers

read_rtl -top $top -include $env(RTL_DIR) $sources

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

# Generic gates as the bit-level stage leaves them, before their own
# optimization. The proof between the original and the mutant closes on
# these, where against the reference's word cells it found no relation.
synthesize -dump blast=$out_file -stop_after blast
