# ===========================================================================
# eco_route.tcl  routing of the changed nets with every other wire held
# ===========================================================================

set platform  $::env(PLATFORM_DIR)
set top       $::env(DESIGN_TOP)
set patch_dir $::env(ECO_LAYOUT_DIR)/patch
set route_dir $::env(ECO_LAYOUT_DIR)/route

file mkdir $route_dir

# This session reads the patched DEF, so that the held nets can be turned
# into special wiring here while the patched database stays as it is
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $patch_dir/$top.def

# The constraints mark the clock nets, which keep to their own layers
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source eco/eco_wires.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

set changed {}
set channel [open $patch_dir/changed_nets.txt]
while {[gets $channel line] >= 0} {
  lappend changed [lindex [split $line "\t"] 0]
}
close $channel

set routed [lmap name $changed {$block findNet $name}]
foreach net $routed {
  $net setDoNotTouch 0
}

set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $changed [$net getName]] < 0} {
    hold_net $net
    incr held
  }
}
puts "ECO route: $held nets held, [llength $routed] to route"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# The held wires fill many gcells to their capacity. The few changed nets
# may cross such cells, since the detailed router then finds the free
# tracks in them, so overflow is counted but does not stop the run.
file delete -force $route_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $route_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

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

file delete -force $route_dir/route_drc.rpt
detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_TOOL_OPTIONS)
set violations [route_violations $route_dir/route_drc.rpt]
puts "ECO route: $violations router violations"

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

set unrouted 0
foreach net $routed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    puts "ECO route: net [$net getName] has $pins pins and no wire"
    incr unrouted
  }
}
write_wires $route_dir/wires.txt $routed

if {$unrouted != 0} {
  error "$unrouted changed nets left without wires"
}
if {$violations != 0} {
  error "$violations router violations after the ECO route"
}
