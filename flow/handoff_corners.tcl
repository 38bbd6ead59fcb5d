# ===========================================================================
# handoff_corners.tcl  SS, TT and FF Liberty for hand-off
# ===========================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

define_corners ss tt ff

foreach {corner tag} {ss SS tt TT ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which stands in at every corner
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
