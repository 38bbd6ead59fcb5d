# ===========================================================================
# place.tcl  scan flops, placement and design repair of mws_top
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/pdn.odb
source flow/libraries.tcl
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Settings of the layout tool itself
source $::env(LAYOUT_SETTINGS)

# As in synthesis, but the SDFH sizes stay free for the repair of the scan
# flops. SLVT is barred, because the repairs otherwise took its share
# anywhere from 9% to 43% of the cells, against the specification's 32%.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold under its
# own name, with SE on scan_en. SI stays open until the chains are stitched
# by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name    [$inst getName]
  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net  [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D]   connect $d_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE]  connect $scan_enable
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFH"

global_connect

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out the scan controls, which the functional case
# analysis holds constant, so they get their port buffers here
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name ${port}_port -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Stitched on the first global placement, so that the repairs below buffer
# the scan nets and legalize the lockup latches and port buffers
source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Placed ahead of the repairs, so that they work around the spares and
# the legalizer takes them with the rest
source flow/spares.tcl

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# The functional case analysis holds the scan controls constant, which
# keeps design repair off their nets. They are freed for the repair, so
# that each gets the buffer tree that shift needs. Every repair of the
# flow keeps 15% of the slew limit in hand, because branches of scan_en
# came out over the limit on the routed wires while their estimates met it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 {*}$::env(REPAIR_DESIGN_TOOL_OPTIONS)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
detailed_placement
improve_placement

# Legalization moves some cells far in the full channels, so the repair
# runs once more on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Supply pins of the cells that the repairs added
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Clocks stay ideal until the tree is built
estimate_parasitics -placement

set report_dir $flow_dir/reports
report_worst_slack -max -digits 1   > $report_dir/place_wns.txt
report_tns -digits 1                > $report_dir/place_tns.txt
report_design_area                  > $report_dir/place_area.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_drv.txt

# Threshold shares of the standard cells, taps aside, against the
# specification's 32% of SLVT
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] && ![string match TAPCELL* $master_name]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $report_dir/place_threshold.txt w]
puts $channel [format "%-8s %8s %7s" flavor cells share]
foreach {vt flavor} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $vt]
  puts $channel [format "%-8s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $channel

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
