# ===========================================================================
# clock_balance.tcl  pad chains that balance clock branches at SS
# ===========================================================================

# Procedures of the clock tree stage, which balances on placement
# estimates, and of the routed stage, which balances again on extracted
# wires. A balance point is an input pin of the clock network with a chain
# of pad buffers in front of it: a leaf buffer or gate that drives
# registers alone, or a region tap.
# Each point's registers are timed at SS as the mean of early and late
# arrival, and its chain is set to the count that brings them nearest the
# target, adding or removing pads.

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set pad_delay  $::env(CLOCK_PAD_DELAY_PS)
set pad_count  0

# Flops and the scan chains' lockup latches
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The register clock pins below an input pin, through buffers and gates
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[is_register $inst]} {
    return [list $iterm]
  }
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[registers_below $load]
    }
  }
  return $pins
}

proc pin_arrival {iterm} {
  set name [iterm_name $iterm]
  with_output_to_variable text [list report_arrival -scene slow -digits 2 [get_pins $name]]
  if {![regexp {\((core_clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "balance: no clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ---------------------------------------------------------------------------
# Pad chains
# ---------------------------------------------------------------------------

proc is_pad {inst} {
  return [string match clock_pad_* [$inst getName]]
}

# Pads in the chain in front of a pin, each driving only the next
proc pads_in_front {iterm} {
  set count 0
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_pad [$driver getInst]] || [llength [[$iterm getNet] getITerms]] != 2} {
      return $count
    }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
}

proc add_pads {iterm count} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    while {[[ord::get_db_block] findInst clock_pad_$::pad_count] ne "NULL"} {
      incr ::pad_count
    }
    set pad [odb::dbInst_create [ord::get_db_block] $::pad_master clock_pad_$::pad_count]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create [ord::get_db_block] clock_pad_net_$::pad_count]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    set net $pad_net
    incr ::pad_count
  }
  $iterm disconnect
  $iterm connect $net
}

proc remove_pads {iterm count} {
  for {set i 0} {$i < $count} {incr i} {
    set pad [[[$iterm getNet] getFirstOutput] getInst]
    set pad_net [$iterm getNet]
    set feed [[$pad findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $iterm connect $feed
  }
}

# The pad kinds that may stand last in a chain, with their delay against
# the plain pad's
proc pad_kinds {} {
  set vt [lindex [split [$::pad_master getName] _] end]
  set kinds [list [$::pad_master getName] 0.0]
  foreach {kind delta} $::env(CLOCK_PAD_TRIMS) {
    lappend kinds ${kind}_ASAP7_75t_$vt $delta
  }
  return $kinds
}

# Sets the chain in front of each point so that its registers come nearest
# the target, and returns the pads added and removed. A standing chain is
# timed, and its plain pads' delay sets the step; a new one steps by the
# estimate. The last pad's kind trims the chain's delay by a few ps.
proc set_chains {points means target} {
  set added 0
  set removed 0
  set kinds [pad_kinds]
  foreach iterm $points mean $means {
    if {$mean eq ""} {
      continue
    }
    set current [pads_in_front $iterm]
    set step $::pad_delay
    set bare $mean
    if {$current > 0} {
      set last [[[$iterm getNet] getFirstOutput] getInst]
      set first $iterm
      for {set i 0} {$i < $current} {incr i} {
        set first [[[[$first getNet] getFirstOutput] getInst] findITerm A]
      }
      set chain [expr {[pin_arrival $iterm] - [pin_arrival $first]}]
      set trim [dict get $kinds [[$last getMaster] getName]]
      set step [expr {($chain - $trim) / $current}]
      set bare [expr {$mean - $chain}]
    }
    set nearest [expr {max(0, int(round(($target - $bare) / $step)))}]
    set best_error 1e9
    foreach count [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
      if {$count < 0} {
        continue
      }
      dict for {kind delta} $kinds {
        if {$count == 0 && $delta != 0.0} {
          continue
        }
        set error [expr {abs($target - $bare - $count * $step - $delta)}]
        if {$error < $best_error} {
          set best_error $error
          set wanted $count
          set wanted_kind $kind
        }
      }
    }
    if {$wanted > $current} {
      add_pads $iterm [expr {$wanted - $current}]
      incr added [expr {$wanted - $current}]
    } elseif {$wanted < $current} {
      remove_pads $iterm [expr {$current - $wanted}]
      incr removed [expr {$current - $wanted}]
    }
    if {$wanted > 0} {
      set last [[[$iterm getNet] getFirstOutput] getInst]
      if {[[$last getMaster] getName] ne $wanted_kind} {
        $last swapMaster [[ord::get_db] findMaster $wanted_kind]
      }
    }
  }
  return [list $added $removed]
}

# ---------------------------------------------------------------------------
# Balance points
# ---------------------------------------------------------------------------

# A gate that clocks an SRAM drives the macro through one buffer
proc is_sram_gate {inst} {
  if {![is_gate $inst]} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set buffer [$load getInst]
      set output [$buffer findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach sink [[$output getNet] getITerms] {
          if {[[[$sink getInst] getMaster] isBlock]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Loads of an output's net, sorted into registers, register gates and
# other clock cells
proc clock_loads {output} {
  set registers {}
  set gates {}
  set cells {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [is_sram_gate $inst]} {
        continue
      } elseif {[is_register $inst]} {
        lappend registers $load
      } elseif {[is_gate $inst]} {
        lappend gates $load
      } else {
        lappend cells $load
      }
    }
  }
  return [list $registers $gates $cells]
}

# Below a tap: each cell, leaf buffer or gate, whose net holds registers
# and nothing else, so that the spread within a gate's tree is taken up
# as well as that between gates
proc tap_points {tap} {
  set points {}
  set stack [list [clock_output $tap]]
  while {[llength $stack] > 0} {
    set output [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$output eq "NULL"} {
      continue
    }
    lassign [clock_loads $output] registers gates cells
    foreach load [concat $gates $cells] {
      lappend stack [clock_output [$load getInst]]
    }
    set driver [$output getInst]
    if {[llength $registers] > 0 && [llength $gates] == 0 && [llength $cells] == 0 && $driver ne $tap} {
      lappend points [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
    }
  }
  return $points
}

# Within each tap, every point comes up to the mean of the tap's registers
# plus an offset, and the points later than that stay as they are
proc balance_groups {taps offset} {
  set added 0
  set removed 0
  foreach tap $taps {
    set points [tap_points $tap]
    set means {}
    set weights {}
    set sum 0.0
    set count 0
    foreach point $points {
      set pins [registers_below $point]
      set mean [mean_arrival $pins]
      lappend means $mean
      if {$mean ne ""} {
        set sum [expr {$sum + $mean * [llength $pins]}]
        incr count [llength $pins]
      }
    }
    set target [expr {$sum / $count + $offset}]
    lassign [set_chains $points $means $target] more fewer
    incr added $more
    incr removed $fewer
    puts [format "Clock balance in %s: %d points to %.1f ps, %d pads added, %d removed" \
      [$tap getName] [llength $points] $target $more $fewer]
  }
  return [list $added $removed]
}

# The taps come to the latest tap that has no pads left to give up
proc balance_taps {taps} {
  set points [lmap tap $taps {$tap findITerm A}]
  set means [lmap point $points {mean_arrival [registers_below $point]}]
  set floor -1e9
  foreach point $points mean $means {
    set first $point
    for {set i [pads_in_front $point]} {$i > 0} {incr i -1} {
      set first [[[[$first getNet] getFirstOutput] getInst] findITerm A]
    }
    set floor [expr {max($floor, $mean - [pin_arrival $point] + [pin_arrival $first])}]
  }
  lassign [set_chains $points $means $floor] added removed
  foreach tap $taps mean $means {
    puts [format "Clock balance of tap %-20s %6.1f ps before" [$tap getName] $mean]
  }
  puts [format "Clock balance of the taps to %.1f ps: %d pads added, %d removed" $floor $added $removed]
  return [list $added $removed]
}

# cfg_clk's registers come to core_clk's mean, by the pads in front of the
# last repeater of its line
proc balance_cfg {taps line_end} {
  set core_pins {}
  foreach tap $taps {
    lappend core_pins {*}[registers_below [$tap findITerm A]]
  }
  set core_mean [mean_arrival $core_pins]
  set point [$line_end findITerm A]
  set cfg_mean [mean_arrival [registers_below $point]]
  lassign [set_chains [list $point] [list $cfg_mean] $core_mean] added removed
  puts [format "Clock balance of cfg_clk: %.1f ps against core_clk's %.1f ps at SS, %d pads added, %d removed" \
    $cfg_mean $core_mean $added $removed]
}
