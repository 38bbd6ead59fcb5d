# ===========================================================================
# final_parasitics.tcl  extracted parasitics of the final mws_top
# ===========================================================================

set platform  $::env(PLATFORM_DIR)
set final_dir $::env(FLOW_DIR)/final
set top       $::env(DESIGN_TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $final_dir/$top.def

# ---------------------------------------------------------------------------
# Via resistance
# ---------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the platform's
# values from setRC.tcl, in ohms, as sign-off sets them, for the cuts up to
# V6, the last between the block's layers.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# OpenROAD extracts here, on the final DEF, because the layout tool's own
# extractor gave about 7% more wire capacitance than sign-off's on the same
# layout, and hold slack up to 8.5 ps better than sign-off's. The platform
# has one set of rules, which serves both corners.
set rules $platform/rcx_patterns.rules
if {![file exists $rules]} {
  error "extraction rules $rules not found"
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules
write_spef $final_dir/$top.spef
