# ===========================================================================
# gating_share.tcl  share of flip-flops clocked through a clock gate
# ===========================================================================

set layout $::env(CHECK_LAYOUT)
set platform $::env(PLATFORM_DIR)

# Target of the specification
set gated_limit_pct 92.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

if {![file exists $layout]} {
  puts "gating: $layout does not exist"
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

# ---------------------------------------------------------------------------
# Clock sources
# ---------------------------------------------------------------------------

# What drives a net once buffers and inverters are passed: "gate" for a
# clock gate, "port" for an input port, else the driving cell's master.
proc clock_source {net} {
  global sources
  if {$net eq "NULL"} {
    return "open"
  }
  set name [$net getName]
  if {[info exists sources($name)]} {
    return $sources($name)
  }
  set result "undriven"
  if {[llength [$net getBTerms]] > 0} {
    set result "port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set result "gate"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set sources($name) "loop"
      set result [clock_source [[$inst findITerm A] getNet]]
    } else {
      set result $master
    }
  }
  set sources($name) $result
  return $result
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

set flops 0
set gated 0
set ungated_by_unit {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  incr flops
  if {[clock_source [[$inst findITerm CLK] getNet]] eq "gate"} {
    incr gated
  } else {
    dict incr ungated_by_unit [lindex [split [$inst getName] "."] 0]
  }
}
if {$flops == 0} {
  puts "gating: $layout holds no flip-flop"
  exit 1
}

set gated_pct [expr {100.0 * $gated / $flops}]
puts "gating: $gated of $flops flip-flops behind a clock gate"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_unit] {
  puts [format "gating: %6d ungated in %s" $count $unit]
}
puts [format "FIGURE gated_flops_pct %.1f" $gated_pct]

if {$gated_pct < $gated_limit_pct} {
  puts [format "gating: %.1f%% of flip-flops gated, target %.0f%%" $gated_pct $gated_limit_pct]
  exit 1
}
exit 0
