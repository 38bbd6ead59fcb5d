# ===========================================================================
# clock_trunk.tcl  core_clk trunk along the strip, one tap a region
# ===========================================================================

# Sourced by the clock tree stage on the placed design, before the trees
# are built. The trunk runs east from the core_clk pin above the SRAM row,
# with repeaters at equal steps, and each region's sinks move to a tap
# buffer of their own at the region's centre. The derivation of the buffer kind, the
# spacing and the wire rule stands in the plan, section 13.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The floorplan's widths, scaled to the core, as the floorplan sets them
set channel [open flow/floorplan.tcl]
set floorplan_text [read $channel]
close $channel
if {![regexp -line {^set region_plan \{([^\}]*)\}} $floorplan_text -> region_plan]} {
  error "trunk: flow/floorplan.tcl sets no region_plan"
}
set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_width  [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set plan_width  0.0
foreach {region width} $region_plan {
  set plan_width [expr {$plan_width + $width}]
}
set trunk_regions {}
set x $core_x0
foreach {region width} $region_plan {
  set region_x0($region) $x
  set x [expr {$x + $width * $core_width / $plan_width}]
  set region_x1($region) $x
  set region_centre($region) [expr {($region_x0($region) + $region_x1($region)) / 2.0}]
  lappend trunk_regions $region
}

proc trunk_region_of {x_um} {
  foreach region $::trunk_regions {
    if {$x_um < $::region_x1($region)} {
      return $region
    }
  }
  return [lindex $::trunk_regions end]
}

# ---------------------------------------------------------------------------
# Repeaters and taps
# ---------------------------------------------------------------------------

# The trunk's y is the pin's, moved to the middle of the nearest gap
# between M6 strap pairs (pitch 5.4 um, pair 0.672 um wide, from 0.513 um
# above the core's edge)
set port      [$block findBTerm core_clk]
set port_net  [$port getNet]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set gap_first [expr {$core_y0 + 0.513 + 0.672 + (5.4 - 0.672) / 2.0}]
set trunk_y   [expr {$gap_first + 5.4 * round((double($port_y) / $dbu - $gap_first) / 5.4)}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master   [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set row_height   0.270

proc place_near {inst x_um y_um} {
  set master [$inst getMaster]
  set x [expr {round(($x_um - double([$master getWidth]) / $::dbu / 2.0) / 0.054) * 0.054}]
  set y [expr {round($y_um / $::row_height) * $::row_height}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# The sinks on the pin's net, each with its region, before any change
set region_sinks [dict create]
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend region_sinks [trunk_region_of [expr {double($x) / $dbu}]] $iterm
}

# One repeater at the pin and the rest at equal steps of at most the
# derived spacing, so that the last one lands no further east than the
# last region's tap
set trunk_start [expr {double($port_x) / $dbu + 1.0}]
set trunk_end   $region_centre([lindex $trunk_regions end])
set segments    [expr {int(ceil(($trunk_end - $trunk_start) / $::env(CLOCK_TRUNK_SPACING_UM)))}]
set repeater_x  {}
for {set i 0} {$i < $segments} {incr i} {
  lappend repeater_x [expr {$trunk_start + $i * ($trunk_end - $trunk_start) / $segments}]
}

set trunk_nets {}
set trunk_cells {}
set feed $port_net
set index 0
foreach x $repeater_x {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set net    [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  place_near $buffer $x $trunk_y
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lappend trunk_cells $buffer
  lappend trunk_nets $net
  set segment_start($index) $x
  set feed $net
  incr index
}

# Each region's tap takes the segment that passes its centre
set tap_nets {}
foreach region $trunk_regions {
  set segment 0
  for {set i 0} {$i < [llength $repeater_x]} {incr i} {
    if {[lindex $repeater_x $i] <= $region_centre($region)} {
      set segment $i
    }
  }
  set tap     [odb::dbInst_create $block $tap_master clock_tap_$region]
  set tap_net [odb::dbNet_create $block clock_tap_net_$region]
  $tap_net setSigType CLOCK
  place_near $tap $region_centre($region) [expr {$trunk_y - $row_height}]
  [$tap findITerm A] connect [lindex $trunk_nets $segment]
  [$tap findITerm Y] connect $tap_net
  lappend trunk_cells $tap
  lappend tap_nets $tap_net
  if {[dict exists $region_sinks $region]} {
    foreach iterm [dict get $region_sinks $region] {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  puts [format "Trunk tap %-7s at %6.1f um on segment %d: %d sinks" $region $region_centre($region) \
    $segment [llength [$tap_net getITerms]]]
}
puts [format "Trunk: %d repeaters of %s at y %.2f um, x %s" [llength $repeater_x] \
  [$trunk_master getName] $trunk_y [join [lmap x $repeater_x {format %.1f $x}] { }]]

# ---------------------------------------------------------------------------
# cfg_clk line
# ---------------------------------------------------------------------------

# cfg_clk's registers sit by its pin, and their tree is a few cells deep,
# while core_clk's registers arrive after the trunk's wire and some dozen
# cells. Cells alone can't match both corners, because core_clk's wire
# delay stays nearly the same at FF while cell delay falls to 62%. The line
# runs east from the pin and back on the trunk's rule and repeater, each
# leg one segment long, so that its wire delay matches core_clk's wire
# share; pads behind it make up the cell share (plan, section 13).
set cfg_port     [$block findBTerm cfg_clk]
set cfg_port_net [$cfg_port getNet]
set cfg_box      [[lindex [$cfg_port getBPins] 0] getBBox]
set cfg_x        [expr {double([$cfg_box xMax]) / $dbu + 1.0}]
set cfg_sinks    [lmap iterm [$cfg_port_net getITerms] {set iterm}]
set cfg_step     $::env(CLOCK_CFG_SEGMENT_UM)
set cfg_legs     $::env(CLOCK_CFG_SEGMENTS)

set feed $cfg_port_net
set x    $cfg_x
for {set leg 0} {$leg <= $cfg_legs} {incr leg} {
  set buffer [odb::dbInst_create $block $trunk_master clock_cfg_line_$leg]
  set net    [odb::dbNet_create $block clock_cfg_line_net_$leg]
  $net setSigType CLOCK
  place_near $buffer $x [expr {$trunk_y + 5.4 * (1 + $leg % 2)}]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lappend trunk_cells $buffer
  if {$leg < $cfg_legs} {
    lappend trunk_nets $net
  }
  set feed $net
  set x [expr {$leg % 2 == 0 ? $cfg_x + $cfg_step : $cfg_x}]
}
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $feed
}
set cfg_line_end [[$feed getFirstOutput] getInst]
puts [format "cfg_clk line: %d legs of %.0f um, %d sinks at its end" $cfg_legs $cfg_step [llength $cfg_sinks]]

# ---------------------------------------------------------------------------
# Wire rule
# ---------------------------------------------------------------------------

# Double spacing on the minimum width. The kit's deck forbids an M6 width
# that is an even multiple of 32 nm (rule M6.W.3), and its extraction rules
# hold one width a layer, so a wider wire extracts with the same resistance
# per micron (a 160 nm trunk came out at 11.9 ohm/um) and only adds
# capacitance.
create_ndr -name clock_trunk -spacing {M6 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set clock_trunk_nets [lmap net $trunk_nets {$net getName}]
source $::env(CLOCK_TRUNK_ROUTING)
