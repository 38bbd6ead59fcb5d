# ===========================================================================
# eco.tcl  timing repair on the routed database of mws_top
# ===========================================================================

set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYOUT_SETTINGS)

set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_SL}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  set slack [lindex $text end]
  if {![string is double -strict $slack]} {
    error "no worst slack in '$text'"
  }
  return $slack
}

proc write_slack {file mode} {
  set channel [open $file $mode]
  foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    puts $channel [string trim $text]
    with_output_to_variable text [list report_tns -$side -digits 1]
    puts $channel [string trim $text]
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Slack on the routed wires
# ---------------------------------------------------------------------------

set rules $platform/rcx_patterns.rules
if {![file exists $rules]} {
  error "extraction rules $rules not found"
}
extract_parasitics -for_timing -ext_model_file $rules

# Each port budget takes as its reference the register nearest the mean
# clock arrival when the constraints are read. Read on bare wires, that
# choice left the input ports' paths about 6 ps better here than at
# sign-off, so the constraints are read again on the extracted wires.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_slack $report_dir/eco_slack.txt w

# Slew, capacitance and fanout misses on the routed wires. Long nets such
# as scan_en's branches come out slower than their estimates.
# The functional case analysis holds scan_en and scan_mode constant, which
# hides their nets' slews from the report and from design repair, while
# the sign-off command judges them (24 SE pins at up to 341 ps against
# 320 when they were left out here). Both are freed while limits are
# counted and repaired.
set scan_controls [get_ports {scan_en scan_mode}]

proc drv_count {} {
  unset_case_analysis $::scan_controls
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow}
  set_case_analysis 0 $::scan_controls
  return [regexp -all {\(VIOLATED\)} $text]
}

proc repair_limits {} {
  unset_case_analysis $::scan_controls
  repair_design -slew_margin 15 {*}$::env(REPAIR_DESIGN_TOOL_OPTIONS)
  set_case_analysis 0 $::scan_controls
}

# The sign-off command times the slow corner at maximum RC and the fast one
# at minimum RC, where this extraction has one set of rules. On this block
# its setup came out up to 14 ps below the figure here, so the repair keeps
# margins beyond that.
set setup_margin 15
set hold_margin  10

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
set drv_before   [drv_count]
puts [format "Routed: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout misses" \
  $setup_before $hold_before $drv_before]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each net's pins and each cell's master and place before the repair, so
# that only what the repair touched is routed again
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# ---------------------------------------------------------------------------
# Clock balance on the extracted wires
# ---------------------------------------------------------------------------

# The trees were balanced on placement estimates, which price long clock
# wires differently from extraction, so each region's branches and the
# taps are balanced once more here. Pad chains grow or shrink; their nets
# are routed with the repair's.
source flow/clock_balance.tcl
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps $inst
  }
}
set trunk_cells [lmap inst $taps {$inst getName}]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_cfg_line_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|cfg_line)_net_} [$net getName]] && [$net isDoNotTouch]} {
    lappend trunk_nets [$net getName]
  }
}
proc balance_clocks {} {
  unset_dont_touch $::trunk_cells
  unset_dont_touch $::trunk_nets
  balance_groups $::taps $::env(CLOCK_GROUP_OFFSET_PS)
  balance_taps $::taps
  balance_cfg $::taps [$::block findInst clock_cfg_line_$::env(CLOCK_CFG_SEGMENTS)]
  set_dont_touch $::trunk_cells
  set_dont_touch $::trunk_nets
}

proc balance_taps_again {} {
  unset_dont_touch $::trunk_cells
  unset_dont_touch $::trunk_nets
  balance_taps $::taps
  balance_cfg $::taps [$::block findInst clock_cfg_line_$::env(CLOCK_CFG_SEGMENTS)]
  set_dont_touch $::trunk_cells
  set_dont_touch $::trunk_nets
}

proc repair_all {} {
  repair_limits
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 5

  # Hold cells put on loaded nets drove them at up to 760 ps of slew, so the
  # limits are repaired once more behind them
  repair_limits
}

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

# One round of changes on the routed database: the changes run between the
# global router's incremental start and end, the cells that they left
# alone are locked while the new and resized ones are legalized, the wires
# of every net whose pins, cells or places changed are taken up, and only
# those nets are routed again
proc eco_round {round changes} {
  global block report_dir rules
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  foreach change $changes {
    $change
  }
  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only those move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Wires of every net whose pins changed, or whose cells changed or moved,
  # are taken up and routed anew
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state $inst]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO: wires of $touched nets taken up"
  global_route -end_incremental
  set calls 0
  set violations -1
  while {$violations != 0 && $calls < 3} {
    file delete -force $report_dir/eco_drc_$round.rpt
    detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_TOOL_OPTIONS)
    set violations [route_violations $report_dir/eco_drc_$round.rpt]
    incr calls
    puts "Router violations after ECO round $round, call $calls: $violations"
  }
  if {$violations != 0} {
    error "$violations router violations after the ECO route"
  }

  set antennas [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
  if {![string is integer -strict $antennas] || $antennas != 0} {
    error "antenna check after the ECO route: '$antennas'"
  }
  extract_parasitics -for_timing -ext_model_file $rules
}

# The first round balances the clocks and repairs timing. Its new pads and
# rerouted nets move the taps' arrivals a little, so the second balances
# the taps and cfg_clk again on the wires of the first.
eco_round 1 {balance_clocks repair_all}
eco_round 2 {balance_taps_again repair_all}

# The last setup misses take SLVT cells, which change no wire, so they need
# no round. The final timing on sign-off's extraction came out up to 2 ps
# below the figure here, and the target keeps margin beyond that.
source flow/threshold_swap.tcl
set swap_setup_target 10
threshold_swap $swap_setup_target $hold_margin 3

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_slack $report_dir/eco_slack.txt a
puts [format "ECO: setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, misses %d to %d" \
  $setup_before [worst_slack max] $hold_before [worst_slack min] $drv_before [drv_count]]

write_db  $flow_dir/eco.odb
write_def $flow_dir/eco.def
