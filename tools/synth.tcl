# ===========================================================================
# synth.tcl  gatesyn synthesis of mws_top at the SS corner
# ===========================================================================

set top      $env(DESIGN_TOP)
set out_dir  $env(SYNTH_DIR)
set lib_dir  $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells first, because the first file sets the units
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

# DFFHQx4 has no scan twin, and the rest are the platform's own bars
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its cell, so the sign-off register
# matching and the scan swap see the same flops as the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT cells count 30% larger than their RVT twins to hold the SLVT share
# under the specification's 32% of cells. Paths between registers get 5%
# on top of the constraints' derate, because the build otherwise meets the
# clock by exactly nothing, and placement repairs without SLVT.
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

read_rtl -top $top -include $env(RTL_DIR) $env(RTL_FILES)

# The constraints take their port budget procedures from the sign-off
# installation
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The inner stages guide eqcheck and leave the netlist as it is
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                      > $out_dir/results.txt
report_cell_usage                   > $out_dir/$top.stat
report_estimate -path_count 4       > $out_dir/estimate.txt
report_checks -path_count 20        > $out_dir/checks.txt
report_check_types -violators       > $out_dir/design_rules.txt

# Threshold shares of the standard cells
set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts macro }
  }
}
set standard [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set channel [open $out_dir/threshold.txt w]
puts $channel [format "%-8s %8s %7s" flavor cells share]
foreach vt {RVT LVT SLVT} {
  set count [dict get $counts $vt]
  puts $channel [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $standard}]]
}
puts $channel [format "%-8s %8d" macros [dict get $counts macro]]
close $channel
