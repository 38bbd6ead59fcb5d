# ===========================================================================
# power_leakage.tcl  leakage of the routed layout at the slow corner
# ===========================================================================

set layout  $::env(POWER_LAYOUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

if {![file exists $layout]} {
  puts "leakage: $layout does not exist"
  exit 1
}
read_db $layout

# SS at 0.63 V and 100 C, where leakage is highest
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAMs have a typical view only, so their line is an estimate
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_sdc $::env(FUNC_SDC)

# Leakage does not depend on activity
set groups [sta::design_power [sta::cmd_corner]]
if {[llength $groups] != 24} {
  puts "leakage: unexpected power groups: $groups"
  exit 1
}
set cells_mw 0.0
foreach {group first} {sequential 4 combinational 8 clock 12 macro 16} {
  set leakage_mw [expr {1000.0 * [lindex $groups [expr {$first + 2}]]}]
  puts [format "leakage: SS 0.63 V 100 C, %-13s %8.3f mW" $group $leakage_mw]
  if {$group ne "macro"} {
    set cells_mw [expr {$cells_mw + $leakage_mw}]
  } else {
    set sram_mw $leakage_mw
  }
}
if {$cells_mw <= 0.0} {
  puts "leakage: the standard cells show no leakage, so the slow corner's libraries were not read"
  exit 1
}
puts [format "FIGURE leakage_ss_cells_mw %.3f" $cells_mw]
puts [format "FIGURE leakage_ss_sram_typical_mw %.3f" $sram_mw]
exit 0
