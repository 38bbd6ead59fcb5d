# ===========================================================================
# floorplan.tcl  outline, macro row, pins and taps of mws_top
# ===========================================================================

set top      $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source flow/libraries.tcl

read_verilog $flow_dir/synth/$top.v
link_design $top
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scan bypass of each reset synchronizer is built from kit cells, so
# that scan_mode = 0 blocks the raw reset at a pin of its own. Repair must
# neither resize nor restructure them into the logic they drive.
set bypass_cells [get_cells -hierarchical {*u_invert_reset *u_invert_scan *u_bypass_port *u_bypass_core}]
if {[llength $bypass_cells] != 8} {
  error "[llength $bypass_cells] reset bypass cells found, 8 expected"
}
set_dont_touch $bypass_cells

# Each bit of the revision byte has a tie-high and a tie-low cell, and a
# later revision moves the bit's net between them in metal. Repair must
# keep all 16 in place, the unused one of each pair too, which has an open
# output.
set revision_cells [get_cells -hierarchical {*u_revision.g_bit*.u_high *u_revision.g_bit*.u_low}]
if {[llength $revision_cells] != 16} {
  error "[llength $revision_cells] revision tie cells found, 16 expected"
}
set_dont_touch $revision_cells

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is sized from the area of the final layout, not from the
# synthesized netlist: the clock trees, timing repair and the ECO add about
# a third to the synthesized cells. The figure and its derivation stand in
# the Mesh-Warp Seam Stitcher plan, section 10. The macros are counted here.
set final_cell_area 19430.0

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set utilization 0.62
set aspect      5.0
set row_height  0.270
set site_width  0.054
set margin      1.080

# Core width is exactly five times its height in whole rows and sites
set core_area   [expr {($final_cell_area + $macro_area) / $utilization}]
set rows        [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites       [expr {int(round($rows * $row_height * $aspect / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

puts [format "Outline: final cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), die %.0f um2" \
  $final_cell_area $macro_area $core_width $core_height $rows \
  [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Widths from west to east, in um of a 605.6 um core and scaled to the
# real one. Each region's free row area follows the cell area that the
# final layout of the previous outline placed in it (plan, section 10):
# the solver and the warp, the most crowded, take most of the growth, and
# the two views, equal in logic, stay equal.
set region_plan {control 41 solver 167 view_a 161 warp 75.6 view_b 161}
set plan_width 0.0
foreach {region width} $region_plan {
  set plan_width [expr {$plan_width + $width}]
}
set scale [expr {$core_width / $plan_width}]
set x $margin
foreach {region width} $region_plan {
  set region_x0($region) $x
  set x [expr {$x + $width * $scale}]
  set region_x1($region) $x
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The one instance of an SRAM master whose name, read without escapes,
# holds the given part
proc macro_of {master_name part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[string first $part [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master_name match $part"
  }
  return [lindex $found 0]
}

# The x on the site grid and the y on the M4 pitch, so the SRAM pins on
# M4 sit on tracks
proc put_macro {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {ceil($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set back_gap 1.0
set floor    $margin

# Solver stacks from west to east, each listed from the south up. Each
# pair of stacks faces one channel: the match lists and the iterates
# (spread, sweeps), then the coefficients and the solutions (sweeps,
# copy, warp reads). SRAM pins lie on the west edge in R0 and on the
# east edge in MY.
set stacks {
  {MY fakeram_256x64  {u_match_intake.g_list[0] u_match_intake.g_list[1]}}
  {R0 fakeram7_64x256 {u_solver.u_ping u_solver.u_pong}}
  {MY fakeram7_64x256 {u_solver.u_coef u_solver.g_solution[0]}}
  {R0 fakeram7_64x256 {u_solver.g_solution[1]}}
}

set stack_sum 0.0
foreach stack $stacks {
  set master [[ord::get_db] findMaster [lindex $stack 1]]
  set stack_sum [expr {$stack_sum + double([$master getWidth]) / $dbu}]
}
set solver_width   [expr {$region_x1(solver) - $region_x0(solver)}]
set solver_channel [expr {($solver_width - $stack_sum - 3 * $back_gap) / 2.0}]

set x [expr {$region_x0(solver) + $back_gap}]
foreach stack $stacks gap_after [list $solver_channel $back_gap $solver_channel 0] {
  lassign $stack orientation master_name parts
  set master [[ord::get_db] findMaster $master_name]
  set y $floor
  foreach part $parts {
    put_macro [macro_of $master_name $part] $x $y $orientation
    set y [expr {$y + double([$master getHeight]) / $dbu + $back_gap}]
  }
  set x [expr {$x + double([$master getWidth]) / $dbu + $gap_after}]
}

# Line buffers, three pairs a view. Each pair faces its own channel,
# with the even words to the west and the odd words to the east.
set line_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
foreach view {a b} {
  set region_width [expr {$region_x1(view_$view) - $region_x0(view_$view)}]
  set channel      [expr {($region_width - 6 * $line_width - 4 * $back_gap) / 3.0}]
  set x [expr {$region_x0(view_$view) + $back_gap}]
  foreach pair {0 1 2} {
    put_macro [macro_of fakeram_256x128 "u_line_buffer_$view.g_pair\[$pair\].g_macro\[0\]"] $x $floor MY
    set x [expr {$x + $line_width + $channel}]
    put_macro [macro_of fakeram_256x128 "u_line_buffer_$view.g_pair\[$pair\].g_macro\[1\]"] $x $floor R0
    set x [expr {$x + $line_width + $back_gap}]
  }
}

# ---------------------------------------------------------------------------
# Rows, taps and keep-outs
# ---------------------------------------------------------------------------

# Every SRAM keeps a 2 um halo free of cells, held by a hard blockage for
# the placer and the legalizer. Rows stop a little further out, at a
# whole number of rows and sites.
set keepout [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

set halo 2.16
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin is placed where release 1.2 had it, from a table kept in the
# repository rather than by place_pins, so that a change of the netlist
# moves no pin.
set pin_table flow/mws_top_pins.txt
set pin_rows  [dict create]
set channel   [open $pin_table]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 11 || [dict exists $pin_rows [lindex $fields 0]]} {
    error "$pin_table: unread or repeated row: $line"
  }
  dict set pin_rows [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# Ports against rows
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unlisted {}
foreach port $ports {
  if {![dict exists $pin_rows $port]} {
    lappend unlisted $port
  }
}
set stale {}
foreach port [dict keys $pin_rows] {
  if {$port ni $ports} {
    lappend stale $port
  }
}
if {[llength $unlisted] || [llength $stale]} {
  puts "Ports without a row: $unlisted"
  puts "Rows without a port: $stale"
  error "$pin_table: [llength $unlisted] ports without a row, [llength $stale] rows without a port"
}

# The layout tool writes every pin upright and centred on its shape, so
# only orientation N can be reproduced. Pins stay PLACED, as place_pins
# left them.
dict for {port row} $pin_rows {
  lassign $row direction edge layer x y orientation x0 y0 x1 y1
  set io_type [[$block findBTerm $port] getIoType]
  if {$io_type ne $direction} {
    error "$pin_table: $port is $io_type, the table says $direction"
  }
  if {$orientation ne "N"} {
    error "$pin_table: $port has orientation $orientation, only N can be placed"
  }
  place_pin -pin_name $port -layer $layer -placed_status \
    -location [list [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Pins: [dict size $pin_rows] placed from $pin_table"

# Interfaces on their edge spans
proc edge_span {region} {
  return [list [format %.2f $::region_x0($region)] [format %.2f $::region_x1($region)]]
}

set pin_spans [list \
  {s_match_*}                           top    [edge_span solver] \
  {s_pix_a_*}                           top    [edge_span view_a] \
  {s_pix_b_*}                           top    [edge_span view_b] \
  {m_pix_*}                             bottom [edge_span warp] \
  {s_axil_* irq *_clk *_rst_n scan_*}   left   *]

set die [$block getDieArea]
set misplaced 0
foreach port $ports {
  set box  [[$block findBTerm $port] getBBox]
  set side {}
  if {[$box xMin] == [$die xMin]} {
    lappend side left
  }
  if {[$box xMax] == [$die xMax]} {
    lappend side right
  }
  if {[$box yMin] == [$die yMin]} {
    lappend side bottom
  }
  if {[$box yMax] == [$die yMax]} {
    lappend side top
  }
  set found {}
  foreach {patterns edge span} $pin_spans {
    foreach pattern $patterns {
      if {$found eq {} && [string match $pattern $port]} {
        set found [list $edge $span]
      }
    }
  }
  lassign $found edge span
  if {$found eq {}} {
    set problem "belongs to no interface"
  } elseif {$side ne $edge} {
    set problem "lies on edge {$side}, not on the $edge edge"
  } elseif {$span ne "*" && ([$box xMin] < round([lindex $span 0] * $dbu)
                             || [$box xMax] > round([lindex $span 1] * $dbu))} {
    set problem "lies outside its span, $edge:[join $span -] um"
  } else {
    continue
  }
  puts [format "Pin %s at %.3f %.3f %s" $port \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $problem]
  incr misplaced
}
if {$misplaced} {
  error "$misplaced pins lie outside the edge span of their interface"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
