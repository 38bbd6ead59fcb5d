# ===========================================================================
# scan_stitch.tcl  scan chains of mws_top stitched by location
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 16
set clocks      {core_clk cfg_clk}

# Gate of each scan output, and the scan_mode net behind its port buffer
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  error "scan_stitch: no AND2x2_ASAP7_75t_R in the libraries"
}
set scan_mode_net ""
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set scan_mode_net [[$inst findITerm Y] getNet]
  }
}
if {$scan_mode_net eq ""} {
  error "scan_stitch: scan_mode has no port buffer"
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Clock port that drives a net through buffers and clock gates
proc scan_clock_port {net} {
  global scan_clock_of
  set name [$net getName]
  if {[info exists scan_clock_of($name)]} {
    return $scan_clock_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
      } else {
        break
      }
      if {$input ne "NULL"} {
        set port [scan_clock_port $input]
      }
    }
  }
  set scan_clock_of($name) $port
  return $port
}

# Boustrophedon order over horizontal lanes. The lane count is even, so the
# order starts and ends on the west side, where the scan ports are.
proc scan_serpentine {flops from_top} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach flop $flops {
    lassign $flop name x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width  [expr {max($x_max - $x_min, 1.0)}]
  set height [expr {max($y_max - $y_min, 1.0)}]

  # Lane height that balances the crossings against the zigzag in a lane
  set lane_height [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set lanes [expr {max(2, 2 * int(round($height / (2.0 * $lane_height))))}]
  set step  [expr {$height / $lanes}]

  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set lane [expr {min($lanes - 1, int(($y - $y_min) / $step))}]
    if {$from_top} {
      set lane [expr {$lanes - 1 - $lane}]
    }
    set along [expr {$lane % 2 ? -$x : $x}]
    lappend keyed [list $lane $along $y $name $flop]
  }
  set ordered [lsort -index 3 $keyed]
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 4}]
}

proc scan_distance {first second} {
  expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# Center of a port's pin, moved into the core by a cell's size
proc scan_spot_near_pin {bterm master core} {
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

# ---------------------------------------------------------------------------
# Scan flops and their clocks
# ---------------------------------------------------------------------------

set domain_flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: $name already has its SI connected"
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $clocks} {
    error "scan_stitch: $name is clocked from '$clock', neither core_clk nor cfg_clk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domain_flops $clock [list $name $x $y $clock]
}

# By x, then y, then name, so that the order never depends on the database's
set core_flops [dict get $domain_flops core_clk]
set core_flops [lsort -index 0 $core_flops]
set core_flops [lsort -real -index 2 $core_flops]
set core_flops [lsort -real -index 1 $core_flops]
set cfg_flops  [lsort -index 0 [dict get $domain_flops cfg_clk]]
set flop_count [expr {[llength $core_flops] + [llength $cfg_flops]}]
puts "Scan flops: [llength $core_flops] on core_clk, [llength $cfg_flops] on cfg_clk"

# ---------------------------------------------------------------------------
# Chains by location
# ---------------------------------------------------------------------------

# Each chain starts on the core_clk flop nearest to its scan input and ends
# on the one nearest to its scan output. The ports keep a 300 ps budget in
# func, which a flop 500 um away misses, and the long wires between the
# west edge and the chain's slab then lie on flop-to-flop paths with the
# whole period. Synchronizer flops are left out, because a scan port on
# one would count as a second source or load of the synchronizer.
proc scan_flop_nearest {port flops} {
  set pin [[$::block findBTerm $port] getBBox]
  set pin_point [list {} [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::dbu}] \
                         [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::dbu}]]
  set best_distance Inf
  set best_index -1
  set index 0
  foreach flop $flops {
    if {![string match *reset_sync* [lindex $flop 0]]} {
      set distance [scan_distance $pin_point $flop]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index    $index
      }
    }
    incr index
  }
  if {$best_index < 0} {
    error "scan_stitch: no flop found for $port"
  }
  return $best_index
}

set start_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set best_index [scan_flop_nearest "scan_in\[$chain\]" $core_flops]
  lappend start_flops [lindex $core_flops $best_index]
  set core_flops [lreplace $core_flops $best_index $best_index]
}

set end_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_point [list {} [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
                         [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  set best_distance Inf
  set index 0
  foreach flop $core_flops {
    if {![string match *reset_sync* [lindex $flop 0]]} {
      set distance [scan_distance $pin_point $flop]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index    $index
      }
    }
    incr index
  }
  lappend end_flops [lindex $core_flops $best_index]
  set core_flops [lreplace $core_flops $best_index $best_index]
}

# Equal lengths within one flop
set chain_sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_sizes [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# The cfg_clk flops sit in the control region at the west end, so chain 0
# takes them all, between core_clk flops. Every chain then starts and ends on
# core_clk, which the shift constraints time the scan ports against.
set core_share [expr {[lindex $chain_sizes 0] - [llength $cfg_flops] - 2}]
if {$core_share < 1} {
  error "scan_stitch: [llength $cfg_flops] cfg_clk flops leave chain 0 no core_clk flop at each end"
}

# Slabs of the strip from west to east, one a chain
set core_mid [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$chain == 0 ? $core_share : [lindex $chain_sizes $chain] - 2}]
  set slab [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size

  # Start at the edge of the strip nearest to the chain's scan input
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set from_top [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu > $core_mid}]
  lappend chains [scan_serpentine $slab $from_top]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lset chains $chain [linsert [lindex $chains $chain] end [lindex $end_flops $chain]]
  lset chains $chain [linsert [lindex $chains $chain] 0 [lindex $start_flops $chain]]
}

# cfg_clk segment of chain 0, spliced in where it adds the least wire, in
# either direction
set segment [scan_serpentine $cfg_flops 0]
set host [lindex $chains 0]
set best_cost Inf
foreach candidate [list $segment [lreverse $segment]] {
  set first [lindex $candidate 0]
  set last  [lindex $candidate end]
  for {set index 1} {$index < [llength $host]} {incr index} {
    set before [lindex $host [expr {$index - 1}]]
    set after  [lindex $host $index]
    set cost [expr {[scan_distance $before $first] + [scan_distance $last $after] \
                    - [scan_distance $before $after]}]
    if {$cost < $best_cost} {
      set best_cost  $cost
      set best_index $index
      set best_order $candidate
    }
  }
}
lset chains 0 [linsert $host $best_index {*}$best_order]

# ---------------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------------

# A synchronizer flop never ends a chain or a clock segment. Its output would
# otherwise reach a scan port or a lockup latch, which the crossing check
# reads as a second load of the synchronizer. The last other flop of the
# segment moves behind it.
set fixed {}
foreach order $chains {
  set segments {}
  set segment {}
  foreach flop $order {
    if {[llength $segment] && [lindex $flop 3] ne [lindex $segment end 3]} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $flop
  }
  lappend segments $segment

  set order {}
  foreach segment $segments {
    if {[string match *reset_sync* [lindex $segment end 0]]} {
      set index [expr {[llength $segment] - 1}]
      while {$index >= 0 && [string match *reset_sync* [lindex $segment $index 0]]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan_stitch: a clock segment holds only synchronizer flops"
      }
      set moved   [lindex $segment $index]
      set segment [lreplace $segment $index $index]
      lappend segment $moved
    }
    lappend order {*}$segment
  }
  lappend fixed $order
}
set chains $fixed

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core          [$block getCoreArea]

file mkdir $::env(FLOW_DIR)/scan
set listing [open $::env(FLOW_DIR)/scan/chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl from the placed mws_top"
puts $listing [format "# %-5s %6s  %-60s  %-8s  %s" chain order instance domain cell]

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Port buffer on the scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$scan_in getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_stitch: scan_in\[$chain\] already drives a cell"
  }
  set spot [scan_spot_near_pin $scan_in $buffer_master $core]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_port]
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net

  set position 0
  set previous {}
  lassign $spot spot_x spot_y
  set wire [scan_distance [list {} [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]] [lindex $order 0]]
  foreach flop $order {
    lassign $flop name x y clock
    set inst [$block findInst $name]

    # Lockup latch where the clock changes, open while the launching clock
    # is low, so that the capturing flop takes the data half a cycle later
    if {[llength $previous] && [lindex $previous 3] ne $clock} {
      set launch [$block findInst [lindex $previous 0]]
      set latch_name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set latch_x [expr {round(($x + [lindex $previous 1]) / 2.0 * $dbu)}]
      set latch_y [expr {round(($y + [lindex $previous 2]) / 2.0 * $dbu)}]
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $net
      puts $listing [format "  %-5d %6d  %-60s  %-8s  %s" $chain $position $latch_name \
        [lindex $previous 3] [$lockup_master getName]]
      incr position
      incr lockups
    }

    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${chain}_${position}_qn]
      $output connect $net
    }
    puts $listing [format "  %-5d %6d  %-60s  %-8s  %s" $chain $position $name $clock \
      [[$inst getMaster] getName]]
    if {[llength $previous]} {
      set wire [expr {$wire + [scan_distance $previous $flop]}]
    }
    set previous $flop
    incr position
  }

  # The scan output is tied low in the RTL. Its port buffer now takes an
  # AND gate of the chain's end and scan_mode, so that scan_out stays low
  # in functional mode as in the RTL: the chain's last flop has no reset,
  # and a four-state simulation of the final netlist found scan_out[0]
  # unknown after reset while the buffer took the chain's end directly.
  # The tie is removed once nothing else uses it.
  set scan_out  [$block findBTerm "scan_out\[$chain\]"]
  set out_net   [$scan_out getNet]
  set driver    ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not tied through its buffer"
  }
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated_net
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $gated_net
  set spot [scan_spot_near_pin $scan_out [$driver getMaster] $core]
  $driver setLocation {*}$spot
  $gate setLocation {*}$spot
  $gate setPlacementStatus PLACED
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lassign $spot spot_x spot_y
  set wire [expr {$wire + [scan_distance [list {} [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]] $previous]}]

  puts [format "Scan chain %2d: %5d flops, %.0f um of wire from scan_in to scan_out" \
    $chain [llength $order] $wire]
}
close $listing
puts "Scan chains: $chain_count stitched, $lockups lockup latches"

# Supplies of the latches and port buffers
global_connect
