# ===========================================================================
# spares.tcl  spare cell groups on a lattice over mws_top
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ---------------------------------------------------------------------------
# Unit
# ---------------------------------------------------------------------------

# Kinds of one unit, with their cells and counts. The kit has no 2-to-1
# mux, so an AO22 with an inverter on its select stands in for one.
set unit_kinds {
  inv    INVx1     2
  buf    BUFx2     1
  nand2  NAND2x1   2
  nor2   NOR2x1    2
  and2   AND2x2    1
  or2    OR2x2     1
  aoi21  AOI21x1   1
  oai21  OAI21x1   1
  aoi22  AOI22x1   1
  oai22  OAI22x1   1
  xor2   XOR2x1    1
  xnor2  XNOR2x1   1
  ao22   AO22x1    1
  tiehi  TIEHIx1   1
  tielo  TIELOx1   1
  dff    DFFHQNx1  1
}
set flavor _ASAP7_75t_R

set tieoff_master [$db findMaster TIELOx1$flavor]
set unit_area  [master_area $tieoff_master]
set unit_width [$tieoff_master getWidth]
foreach {kind cell count} $unit_kinds {
  set master [$db findMaster $cell$flavor]
  if {$master eq "NULL"} {
    error "spares: no $cell$flavor in the libraries"
  }
  set master_of($kind) $master
  set unit_area  [expr {$unit_area + $count * [master_area $master]}]
  set unit_width [expr {$unit_width + $count * [$master getWidth]}]
}

# About 2% of the final standard-cell area that sizes the outline, the
# figure of the floorplan
set final_cell_area 19430.0
set spare_area_aim  [expr {0.02 * $final_cell_area}]
set unit_count [expr {max(1, int(round($spare_area_aim / $unit_area)))}]

# ---------------------------------------------------------------------------
# Lattice and logic of each tile
# ---------------------------------------------------------------------------

# Tiles are numbered by column from west to east and, within a column,
# from south to north, and the groups take their numbers in that order
set pitch_aim 40.0
set columns [expr {max(1, int(round(($core_x1 - $core_x0) / $pitch_aim)))}]
set rows    [expr {max(1, int(round(($core_y1 - $core_y0) / $pitch_aim)))}]
set tile_width  [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $rows}]

set placed_area 0.0
set logic_area  0.0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set area [master_area $master]
  set box  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  lappend cell_points $x $y
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
  set row    [expr {min($rows - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
  set tile   [expr {$column * $rows + $row}]
  if {![info exists tile_area($tile)]} {
    set tile_area($tile) 0.0
    set tile_sum_x($tile) 0.0
    set tile_sum_y($tile) 0.0
  }
  set tile_area($tile)  [expr {$tile_area($tile) + $area}]
  set tile_sum_x($tile) [expr {$tile_sum_x($tile) + $area * $x}]
  set tile_sum_y($tile) [expr {$tile_sum_y($tile) + $area * $y}]
  set logic_area [expr {$logic_area + $area}]
}
set logic_tiles [lsort -integer [array names tile_area]]
if {[llength $logic_tiles] == 0} {
  error "spares: no placed logic to set the groups by"
}

# ---------------------------------------------------------------------------
# Units of each group
# ---------------------------------------------------------------------------

# Every tile with logic gets one unit at least, and the units follow each
# tile's share of the logic by largest remainder
set given 0
set remainders {}
foreach tile $logic_tiles {
  set quota [expr {$unit_count * $tile_area($tile) / $logic_area}]
  set units($tile) [expr {max(1, int(floor($quota)))}]
  incr given $units($tile)
  lappend remainders [list $tile [expr {$quota - $units($tile)}]]
}
set remainders [lsort -real -decreasing -index 1 $remainders]
set left [expr {$unit_count - $given}]
foreach entry $remainders {
  if {$left <= 0} {
    break
  }
  incr units([lindex $entry 0])
  incr left -1
}
foreach entry [lreverse $remainders] {
  if {$left >= 0} {
    break
  }
  set tile [lindex $entry 0]
  if {$units($tile) > 1} {
    incr units($tile) -1
    incr left
  }
}

# ---------------------------------------------------------------------------
# Free rows
# ---------------------------------------------------------------------------

# Row spans by height, so that a cluster can be held to rows alone. The
# rows stop short of every SRAM's halo.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Orientation of each row of a cluster at (x, y) of the given size, or an
# empty list where it leaves the free rows
proc cluster_rows {x y width count} {
  set orients {}
  for {set k 0} {$k < $count} {incr k} {
    set row_y [expr {$y + $k * $::row_height}]
    if {![dict exists $::row_spans $row_y]} {
      return {}
    }
    set orient ""
    foreach span [dict get $::row_spans $row_y] {
      lassign $span x0 x1 row_orient
      if {$x0 <= $x && $x + $width <= $x1} {
        set orient $row_orient
        break
      }
    }
    if {$orient eq ""} {
      return {}
    }
    lappend orients $orient
  }
  set y1 [expr {$y + $count * $::row_height}]
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1_box
    if {$x < $x1 && $x0 < $x + $width && $y < $y1_box && $y0 < $y1} {
      return {}
    }
  }
  return $orients
}

# Offsets from a group's centre in order of distance, up to one tile
set step_x [expr {10 * $site_width}]
set step_y $row_height
set reach_x [expr {int(ceil($pitch_aim * $dbu / $step_x))}]
set reach_y [expr {int(ceil($pitch_aim * $dbu / $step_y))}]
set offsets {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    set dx [expr {$i * $step_x}]
    set dy [expr {$j * $step_y}]
    lappend offsets [list $dx $dy [expr {hypot($dx, $dy)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set x_origin [$core xMin]
set y_origin [$core yMin]
set spare_cells  {}
set tieoff_nets  {}
set group_lines  {}
set group_points {}
set kind_total   [dict create]
set spare_area   0.0
set group_index  0

foreach tile $logic_tiles {
  set group [format "g%02d" $group_index]
  incr group_index

  # Cluster about as tall as wide, in whole rows
  set cluster_width_um [expr {sqrt($units($tile) * $unit_area)}]
  set row_count [expr {max(1, int(ceil($cluster_width_um / ($row_height / double($dbu)))))}]
  set row_fill  [expr {$units($tile) * $unit_width / double($row_count)}]

  # The cells of each unit in order, its tieoff first
  set cells {}
  set kind_count [dict create]
  for {set unit 0} {$unit < $units($tile)} {incr unit} {
    lappend cells [list tieoff $unit $tieoff_master]
    foreach {kind cell count} $unit_kinds {
      for {set n 0} {$n < $count} {incr n} {
        dict incr kind_count $kind
        lappend cells [list $kind [expr {[dict get $kind_count $kind] - 1}] $master_of($kind) $unit]
      }
    }
  }

  # Rows of the cluster, each filled to about the same width
  set layout {}
  set cluster_width 0
  set row_x 0
  set row_index 0
  foreach entry $cells {
    set width [[lindex $entry 2] getWidth]
    if {$row_x > 0 && $row_x + $width > $row_fill && $row_index < $row_count - 1} {
      incr row_index
      set row_x 0
    }
    lappend layout [list $row_x $row_index]
    incr row_x $width
    set cluster_width [expr {max($cluster_width, $row_x)}]
  }
  set row_count [expr {$row_index + 1}]
  set cluster_height [expr {$row_count * $row_height}]

  # Nearest spot to the logic's centre where the cluster lies on free rows
  set centre_x [expr {$tile_sum_x($tile) / $tile_area($tile) * $dbu}]
  set centre_y [expr {$tile_sum_y($tile) / $tile_area($tile) * $dbu}]
  set found 0
  foreach offset $offsets {
    lassign $offset dx dy
    set x [expr {$x_origin + int(round(($centre_x + $dx - $cluster_width / 2.0 - $x_origin) / $site_width)) * $site_width}]
    set y [expr {$y_origin + int(round(($centre_y + $dy - $cluster_height / 2.0 - $y_origin) / $row_height)) * $row_height}]
    set orients [cluster_rows $x $y $cluster_width $row_count]
    if {[llength $orients]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error [format "spares: no free rows for group %s within %.0f um of (%.1f, %.1f)" \
      $group $pitch_aim [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
  }

  # Cells, each input on its unit's tieoff. The tieoff net takes a name of
  # its own, because a netlist can't hold a net and a cell of one name.
  set group_area 0.0
  set tieoff_net NULL
  foreach entry $cells place $layout {
    lassign $entry kind k master unit
    lassign $place cell_x cell_row
    if {$kind eq "tieoff"} {
      set name spare_${group}_tieoff_$k
    } else {
      set name spare_${group}_${kind}_$k
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $orients $cell_row]
    $inst setLocation [expr {$x + $cell_x}] [expr {$y + $cell_row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$kind eq "tieoff"} {
      set tieoff_net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm L] connect $tieoff_net
      lappend tieoff_nets ${name}_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tieoff_net
        }
      }
    }
    if {$kind ne "dff"} {
      lappend spare_cells $name
    }
    dict incr kind_total $kind
    set group_area [expr {$group_area + [master_area $master]}]
  }
  set spare_area [expr {$spare_area + $group_area}]

  set group_x [expr {($x + $cluster_width / 2.0) / $dbu}]
  set group_y [expr {($y + $cluster_height / 2.0) / $dbu}]
  lappend group_points $group_x $group_y
  lappend group_lines [format "%-6s %8.2f %8.2f %10.1f %6d %6d %8.2f" $group $group_x $group_y \
    $tile_area($tile) $units($tile) [llength $cells] $group_area]
}

global_connect

# The spare flops stay free, because the tree builder stops on a
# dont_touch flop. Their clock pins are tied, so no repair sees them.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tieoff_nets]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Straight-line distance of each placed cell, taps included, to its
# nearest group centre
set worst_distance 0.0
set worst_x 0.0
set worst_y 0.0
foreach {x y} $cell_points {
  set nearest Inf
  foreach {group_x group_y} $group_points {
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_x $x
    set worst_y $y
  }
}

set report [open $::env(FLOW_DIR)/reports/spares.txt w]
puts $report [format "Spare cells: %d units in %d groups on a %d x %d lattice of %.1f x %.1f um tiles" \
  $unit_count [llength $logic_tiles] $columns $rows $tile_width $tile_height]
puts $report ""
puts $report [format "%-6s %8s %8s %10s %6s %6s %8s" group x_um y_um logic_um2 units cells area_um2]
foreach line $group_lines {
  puts $report $line
}
puts $report ""
puts $report [format "%-8s %6s" kind cells]
foreach {kind cell count} [list tieoff TIELOx1 1 {*}$unit_kinds] {
  puts $report [format "%-8s %6d" $kind [dict get $kind_total $kind]]
}
puts $report [format "%-8s %6d" total [tcl::mathop::+ {*}[dict values $kind_total]]]
puts $report ""
puts $report [format "Spare area: %.1f um2 against an aim of %.1f um2 (%.2f um2 a unit)" \
  $spare_area $spare_area_aim $unit_area]
puts $report [format "Share: %.2f%% of the %.0f um2 of placed standard cells, %.2f%% of the final %.0f um2" \
  [expr {100.0 * $spare_area / $placed_area}] $placed_area \
  [expr {100.0 * $spare_area / $final_cell_area}] $final_cell_area]
puts $report [format "Farthest cell from a group centre: %.1f um, at (%.1f, %.1f)" \
  $worst_distance $worst_x $worst_y]
close $report

puts [format "Spare cells: %d units in %d groups, %.1f um2, farthest cell %.1f um from a group" \
  $unit_count [llength $logic_tiles] $spare_area $worst_distance]
if {$worst_distance > 55.0} {
  error [format "spares: a cell lies %.1f um from the nearest group, over 55 um" $worst_distance]
}
if {abs($spare_area - $spare_area_aim) > 0.10 * $spare_area_aim} {
  error [format "spares: %.1f um2 of spare cells misses the aim of %.1f um2 by more than 10%%" \
    $spare_area $spare_area_aim]
}
