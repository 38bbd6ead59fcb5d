# ===========================================================================
# spare_cost.tcl  area and leakage of the spare cells of the final layout
# ===========================================================================

# The spare cells' count, area and leakage, and their share of all
# standard cells, at the corner SPARE_CORNER (SS at 0.63 V and 100 C, or
# TT). Their inputs and clock pins are tied, so leakage is all they draw.

set layout  $::env(SPARE_LAYOUT)
set corner  $::env(SPARE_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

if {![file exists $layout]} {
  puts "spares: $layout does not exist"
  exit 1
}
read_db $layout
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_sdc $::env(FUNC_SDC)

set sta_corner [sta::cmd_corner]
set counts [dict create spare 0 other 0]
set areas  [dict create spare 0.0 other 0.0]
set leaks  [dict create spare 0.0 other 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  # Logic cells and ties; taps, fill and the SRAMs aside
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match spare_* $name] ? "spare" : "other"}]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set power [sta::instance_power [sta::find_instance $name] $sta_corner]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict set leaks $kind [expr {[dict get $leaks $kind] + 1000.0 * [lindex $power 2]}]
}
if {[dict get $counts spare] == 0 || [dict get $leaks other] <= 0.0} {
  puts "spares: no spare cells, or no leakage read, in $layout"
  exit 1
}
set all_area [expr {[dict get $areas spare] + [dict get $areas other]}]
set all_leak [expr {[dict get $leaks spare] + [dict get $leaks other]}]
puts [format "spares: %d cells, %.1f um2 of %.1f um2 (%.2f%%)" [dict get $counts spare] \
        [dict get $areas spare] $all_area [expr {100.0 * [dict get $areas spare] / $all_area}]]
puts [format "spares: leakage at %s %.4f mW of %.4f mW (%.2f%%)" $corner [dict get $leaks spare] \
        $all_leak [expr {100.0 * [dict get $leaks spare] / $all_leak}]]
puts [format "FIGURE spare_leakage_%s_mw %.4f" [string tolower $corner] [dict get $leaks spare]]
exit 0
