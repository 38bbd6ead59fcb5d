# ===========================================================================
# threshold_cells.tcl  SLVT share of cells, utilization and aspect
# ===========================================================================

set layout $::env(CHECK_LAYOUT)
set platform $::env(PLATFORM_DIR)

# Target of the specification
set slvt_limit_pct 32.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

if {![file exists $layout]} {
  puts "threshold: $layout does not exist"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

# Taps count towards utilization but not towards the share, and fill and
# decap cells towards neither
set cells 0
set counts(L) 0
set counts(R) 0
set counts(SL) 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    puts "threshold: no threshold flavor in the cell name $name"
    exit 1
  }
  incr cells
  incr counts($flavor)
  set cell_area [expr {$cell_area + $area}]
}
if {$cells == 0} {
  puts "threshold: $layout holds no standard cell"
  exit 1
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  puts "threshold: $layout has no core area"
  exit 1
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

foreach flavor {L R SL} {
  puts [format "threshold: %-3s %7d cells, %5.1f%%" $flavor $counts($flavor) [expr {100.0 * $counts($flavor) / $cells}]]
}
set slvt_pct [expr {100.0 * $counts(SL) / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "threshold: core %.1f x %.1f um, %.0f um2 of cells, %.0f of taps, %.0f of macros" \
  $core_width $core_height $cell_area $tap_area $macro_area]
puts [format "FIGURE slvt_cells_pct %.1f" $slvt_pct]
puts [format "FIGURE utilization_pct %.1f" $utilization_pct]
puts [format "FIGURE aspect_ratio %.2f" [expr {$core_width / $core_height}]]

# Utilization and aspect are held to their tolerance by the floorplan check
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "threshold: %.1f%% of cells are SLVT, target at most %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
exit 0
