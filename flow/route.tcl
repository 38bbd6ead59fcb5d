# ===========================================================================
# route.tcl  global and detailed routing of mws_top
# ===========================================================================

set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYOUT_SETTINGS)

set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_SL}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# M8 and M9 are left to the chip's straps
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The macros block M1 to M4 over three quarters of the strip's height, so
# traffic along the strip runs over them on M5 to M7 or through the band
# above them. A stock reserve of 25% on every layer sent that traffic
# round long detours (3,299 tracks over, setup -368 ps). The reserve is
# kept on M3 alone, because M2 overflowed at every reserve above zero.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# The router writes this report only where gcell edges are over their
# capacity, one marker for each, and leaves it out when none is
file delete -force $report_dir/route_congestion.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
set overflow 0
if {[file exists $report_dir/route_congestion.rpt]} {
  set channel [open $report_dir/route_congestion.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $channel
}
puts "Global route: $overflow gcell edges over capacity"
if {$overflow != 0} {
  error "$overflow gcell edges over capacity after global route"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >  $report_dir/route_global_slack.txt
report_tns -max -digits 1         >> $report_dir/route_global_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/route_global_slack.txt
report_tns -min -digits 1         >> $report_dir/route_global_slack.txt

# Repair on the global routes' wires, with the routes of the changed nets
# brought up to date at the end
global_route -start_incremental
repair_design -slew_margin 15 {*}$::env(REPAIR_DESIGN_TOOL_OPTIONS)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_route -end_incremental

# Legalizing some 4,700 hold cells moved buffers of long nets far from
# their paths (setup -30 ps before, -233 ps after), so setup is repaired
# once more on the legal placement and its new routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report_dir/route_global_slack.txt
report_tns -max -digits 1         >> $report_dir/route_global_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/route_global_slack.txt
report_tns -min -digits 1         >> $report_dir/route_global_slack.txt
report_design_area                 > $report_dir/route_global_area.txt

# Detailed routing starts only where setup on the global routes is nearly
# met, because their estimate came within 2 ps of the extracted routes on
# this block and the routed design gets no further setup repair. A trial
# run may lower the bar.
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  set slack [lindex $text end]
  if {![string is double -strict $slack]} {
    error "no worst slack in '$text'"
  }
  return $slack
}

set setup_bar    $::env(ROUTE_SETUP_BAR_PS)
set global_setup [worst_slack max]
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps, bar %.1f ps" \
  $global_setup [worst_slack min] $setup_bar]
if {$global_setup < $setup_bar} {
  error [format "setup WNS %.1f ps after global route, below the bar of %.1f ps for detailed routing" \
    $global_setup $setup_bar]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router writes one marker for every violation it leaves, opens
# included
proc route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report"
  }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_TOOL_OPTIONS)
set violations [route_violations $report_dir/route_drc.rpt]

# A call that stops with its count no longer falling leaves its wires in
# place, and a further call goes on from them. On this block the second
# call took the 41 violations left over the seam 0 solution SRAM to none.
set calls 1
while {$violations != 0 && $calls < 3} {
  puts "Router violations after call $calls: $violations, routing again"
  file delete -force $report_dir/route_drc.rpt
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_TOOL_OPTIONS)
  set violations [route_violations $report_dir/route_drc.rpt]
  incr calls
}
puts "Router violations after detailed route: $violations"
if {$violations != 0} {
  # Kept apart for inspection, so that no later stage takes it up
  write_db  $flow_dir/route_unclean.odb
  write_def $flow_dir/route_unclean.def
  error "$violations router violations after detailed route"
}

# ASAP7's technology LEF has no antenna rules, so the count must be zero
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "Antenna violations: $antennas"
if {![string is integer -strict $antennas]} {
  error "the antenna check gave no count: '$antennas'"
}
if {$antennas != 0} {
  error "$antennas antenna violations after detailed route"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $flow_dir/route.odb
write_def $flow_dir/route.def
