# ===========================================================================
# cts.tcl  clock trees and timing repair of mws_top
# ===========================================================================

set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/place.odb
source flow/corners.tcl
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
source $::env(LAYOUT_SETTINGS)

# As in placement. The HB delay cells are freed for hold repair in front
# of the SRAM inputs, which need 50 ps of hold at every corner.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_SL}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# The clock cells take their own threshold, the clock gates included
set clock_vt $::env(CLOCK_CELL_VT)
set clock_buffers [lmap size {4 8 12 16f 24} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}]
unset_dont_use [concat $clock_buffers [list ICGx1_ASAP7_75t_$clock_vt]]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_$clock_vt]
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM is clocked through a clock gate of its own. The tree builder
# would put the gated SRAMs on a macro tree of their own, which clocks them
# well before their registers, so each gate's clock pin is taken off before
# the tree and hung on its register level after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_clocks $inst $gate [$gate_clock getNet]
  $gate_clock disconnect
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Both clocks enter on the west edge and run the length of the strip. The
# estimate for clock wires is taken from M5 (19 ohm/um), where the
# platform's default of 51 ohm/um would overbuild the trunk.
set_wire_rc -clock -layer M5

# The specification bounds clock slew at 60 ps at TT. Wires long enough to
# set the slew on their own give nearly the same slew at SS, so the tree
# aims at 55 ps at SS.
set clock_slew_ps 55
set_max_transition $clock_slew_ps -clock_path [all_clocks]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Each gate goes to the centre of its sinks, so that its branch starts where
# its registers are and the tap of their region feeds it. The second pass
# places the gates that drive gates by their sinks' new places.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
    if {$sinks > 0} {
      $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    }
  }
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# The tree builder grows each region's tree from its tap and keeps the
# trunk as it stands
source flow/clock_trunk.tcl
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [concat $clock_trunk_nets [list [$port_net getName] [$cfg_port_net getName]]]
detailed_placement

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -distance_between_buffers 100 \
  {*}$::env(CTS_TOOL_OPTIONS)

# The nets below a clock net that drive registers, through the tree's
# buffers but not through clock gates
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      incr sinks
      continue
    }
    if {![string match BUF* $master_name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM's gate is fed from the net that feeds the nearest register
# leaf of its clock, so it stands in for a leaf buffer. The gate's x1 drive
# can't carry the macro's 25 fF clock pin, so a BUFx12 follows it, and the
# pair puts the SRAM about 8 ps after the registers at SS. Gate and buffer
# stand just off the macro's pin edge. A register leaf that took SRAM
# pins as well would slow down under their load.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set hung 0
foreach {inst gate net} $sram_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set feed $net
  set best_dist 1e12
  foreach leaf [tree_leaves $net] {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    lassign [$driver getLocation] x y
    set dist [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set feed [[$driver findITerm A] getNet]
    }
  }

  set x [$box xMin]
  set buffer_width [$sram_buffer getWidth]
  set gate_width [[$gate getMaster] getWidth]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {$x + $dbu * 1}]
    set gate_x   [expr {$buffer_x + $buffer_width + $dbu / 2}]
  } else {
    set buffer_x [expr {$x - $dbu * 3}]
    set gate_x   [expr {$buffer_x - $gate_width - $dbu / 2}]
  }
  set gated_net [$pin getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$hung]
  set clock_net [odb::dbNet_create $block sram_clock_net_$hung]
  $buffer setLocation $buffer_x [$box yMin]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $gate setLocation $gate_x [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  incr hung
}
puts "SRAM clock gates on the register level, each with a leaf buffer: $hung"

# The gate and its buffer take longer than a leaf buffer, and a gate far
# from its leaf comes out later still. A late SRAM clock needs longer hold
# chains in front of the macro's pins, where the wires are already dense,
# so a gate more than 25 ps behind the registers' mean at SS moves up the
# tree a level at a time, twice at most, while the level above is a tree
# buffer.
proc clock_pin_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no arrival of core_clk at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc report_sram_clocks {sram_clocks label} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk slow]
  set offsets {}
  foreach {inst gate net} $sram_clocks {
    set pin_name [string map {[ \\[ ] \\]} [$inst getName]/clk]
    set offset [expr {[clock_pin_arrival $pin_name] - $register_mean}]
    puts [format "SRAM clock %s: %-64s %+6.1f ps from the registers' mean at SS" \
      $label [$inst getName] $offset]
    lappend offsets $offset
  }
  return $offsets
}

# The constraints give the registers' mean arrival only once the tree is
# marked as built
global_connect
set ::clock_tree_built 1
for {set round 1} {$round <= 2} {incr round} {
  set offsets [report_sram_clocks $sram_clocks "round $round"]
  set raised 0
  foreach {inst gate net} $sram_clocks offset $offsets {
    if {$offset <= 25.0} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set driver [[$gate_clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $parent
    incr raised
  }
  puts "SRAM clock gates moved one level up the tree in round $round: $raised"
}
report_sram_clocks $sram_clocks final

global_connect

# The SRAM buffers load nets that the tree sized without them, and a few of
# the tree's own nets behind clock gates span long wires. The driver of
# each clock net over the slew aim is sized up one step, until none is left.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(clkbuf_|sram_clock_|cfg_clk_delay)} [[$driver getInst] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set index [lsearch $clock_buffers [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
      incr sized
    }
  }
  puts "Clock slew round $round: [dict size $drivers] drivers over $clock_slew_ps ps, $sized sized up"
  if {$sized == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Balance of the taps
# ---------------------------------------------------------------------------

# Each region's gated branches come up to the region's mean, then the taps
# to each other, twice, since a pad's delay is an estimate
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
set taps [lmap net $tap_nets {[$net getFirstOutput] getInst}]
unset_dont_touch [lmap inst $trunk_cells {$inst getName}]
unset_dont_touch $clock_trunk_nets
estimate_parasitics -placement
balance_groups $taps $::env(CLOCK_GROUP_OFFSET_PS)
detailed_placement
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  balance_taps $taps
  detailed_placement
}
estimate_parasitics -placement
balance_cfg $taps $cfg_line_end
detailed_placement
check_placement
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch $clock_trunk_nets

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists,
# so the constraints are read again before any repair
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1 > $report_dir/cts_latency_before_repair.txt

repair_design -slew_margin 15 {*}$::env(REPAIR_DESIGN_TOOL_OPTIONS)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement

# Hold buffers and resized cells move the wires, so setup is checked and
# repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_design -slew_margin 15 {*}$::env(REPAIR_DESIGN_TOOL_OPTIONS)
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement

global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1 >  $report_dir/cts_slack.txt
report_tns -max -digits 1         >> $report_dir/cts_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_slack.txt
report_tns -min -digits 1         >> $report_dir/cts_slack.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold_$corner.txt
}
report_design_area > $report_dir/cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.txt

# Skew of each tree, the spread of both, and the paths between them
report_clock_skew -setup -digits 1 >  $report_dir/cts_skew.txt
report_clock_skew -hold -digits 1  >> $report_dir/cts_skew.txt
report_clock_latency -digits 1     >  $report_dir/cts_latency.txt
set channel [open $report_dir/cts_mean_arrival.txt w]
puts $channel [format "%-8s %-8s %10s" clock corner mean_ps]
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    puts $channel [format "%-8s %-8s %10.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $channel
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 3 -digits 1 > $report_dir/cts_${from}_to_${to}.txt
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
