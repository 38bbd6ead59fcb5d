# ===========================================================================
# power_report.tcl  power at idle, half and full load
# ===========================================================================

set layout       $::env(POWER_LAYOUT)
set spef         $::env(POWER_SPEF)
set activity_dir $::env(POWER_ACTIVITY)
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM

# Targets as a share of full load, and the SRAM estimate's own targets
set idle_limit_pct      15.0
set half_limit_pct      60.0
set sram_idle_limit_mw  3.0
set sram_half_limit_pct 60.0

# Least share of the layout's nets that must take their activity from a dump
set net_limit_pct  99.0

# ---------------------------------------------------------------------------
# Routed layout, parasitics and typical corner
# ---------------------------------------------------------------------------

foreach file [list $layout $spef] {
  if {![file exists $file]} {
    puts "power: $file does not exist"
    exit 1
  }
}
read_db $layout

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Share of nets read from the dump
# ---------------------------------------------------------------------------

set net_count [llength [get_nets *]]

# A net counts as missed when none of its pins or ports took an activity
# from the dump. Only the pins that the report lists as unannotated are
# looked at, because they are few when the dump fits the layout.
proc dumped_net_pct {} {
  global net_count
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listing 0
  set counted 0
  set missed_pins [dict create]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "Unannotated pins:*" [string trim $line]]} {
      set listing 1
    } elseif {$listing} {
      dict set missed_pins [lindex $line end] 1
    } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr counted $count
    } else {
      puts "power: unparsed line of the annotation report: $line"
      exit 1
    }
  }
  if {$counted == 0} {
    puts "power: the annotation report counts no pin"
    exit 1
  }

  set missed_nets 0
  set seen [dict create]
  foreach name [dict keys $missed_pins] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      puts "power: the annotation report names $name, which the layout lacks"
      exit 1
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set members [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    set annotated 0
    foreach member $members {
      if {![dict exists $missed_pins [get_full_name $member]]} {
        set annotated 1
        break
      }
    }
    if {!$annotated} {
      incr missed_nets
    }
  }
  return [expr {100.0 * ($net_count - $missed_nets) / $net_count}]
}

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# Testbench run of each load, unless a file names others
set runs {full workload half half idle idle}
if {[info exists ::env(POWER_LOADS)] && $::env(POWER_LOADS) ne ""} {
  set handle [open $::env(POWER_LOADS)]
  set runs {}
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "#" && [llength $line] == 2} {
      lappend runs {*}$line
    }
  }
  close $handle
}
if {[lsort [dict keys $runs]] ne {full half idle}} {
  puts "power: the loads must be full, half and idle, not [dict keys $runs]"
  exit 1
}

# A run may also be given as the path of a dump
foreach {load run} $runs {
  if {[file extension $run] eq ".vcd"} {
    set dump $run
    set window_text "$run"
  } else {
    set dump $activity_dir/$run.vcd
    set window $activity_dir/$run.window
    if {![file exists $window]} {
      puts "power: $window does not exist"
      exit 1
    }
    set handle [open $window]
    set window_text [string trim [read $handle]]
    close $handle
  }
  if {![file exists $dump]} {
    puts "power: $dump does not exist"
    exit 1
  }
  puts "power: $load load from $window_text"

  # The previous load's activity is removed first, so that a net missing
  # from this dump can't keep it. Every pin of a dumped net then takes the
  # net's activity.
  unset_power_activity -pins [concat [get_pins */*] [all_outputs]] -input_ports [all_inputs]
  read_vcd -nets -scope mws_power_window/bench/dut $dump
  set net_pct [dumped_net_pct]
  puts [format "power: %s load, %.2f%% of %d nets annotated from the dump" \
    $load $net_pct $net_count]
  if {$net_pct < $net_limit_pct} {
    puts [format "power: only %.2f%% of the nets were found in %s, at least %.0f%% needed" \
      $net_pct $dump $net_limit_pct]
    exit 1
  }

  # Totals in watts: groups total, sequential, combinational, clock, macro
  # and pad, each as internal, switching, leakage and total
  set groups [sta::design_power [sta::cmd_corner]]
  if {[llength $groups] != 24} {
    puts "power: unexpected power groups: $groups"
    exit 1
  }
  set total_mw [expr {1000.0 * [lindex $groups 3]}]
  set macro_mw [expr {1000.0 * [lindex $groups 19]}]
  set pad_mw   [expr {1000.0 * [lindex $groups 23]}]
  set cell_mw($load) [expr {$total_mw - $macro_mw - $pad_mw}]
  set sram_mw($load) $macro_mw
  puts [format "power: %s load, sequential %.3f, combinational %.3f, clock %.3f mW, SRAM macros %.3f mW left out" \
    $load [expr {1000.0 * [lindex $groups 7]}] [expr {1000.0 * [lindex $groups 11]}] \
    [expr {1000.0 * [lindex $groups 15]}] $macro_mw]
  foreach {group first} {sequential 4 combinational 8 clock 12 macro 16} {
    lassign [lrange $groups $first [expr {$first + 3}]] internal switching leakage total
    puts [format "power: %-4s %-13s internal %8.3f  switching %8.3f  leakage %7.3f  total %8.3f mW" \
      $load $group [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] \
      [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
  }
  puts [format "FIGURE power_%s_mw %.3f" $load $cell_mw($load)]
  puts [format "FIGURE power_%s_sram_mw %.3f" $load $macro_mw]
  puts [format "FIGURE power_%s_nets_pct %.2f" $load $net_pct]
}

# ---------------------------------------------------------------------------
# Ratios
# ---------------------------------------------------------------------------

set idle_pct [expr {100.0 * $cell_mw(idle) / $cell_mw(full)}]
set half_pct [expr {100.0 * $cell_mw(half) / $cell_mw(full)}]
puts [format "FIGURE power_idle_ratio_pct %.1f" $idle_pct]
puts [format "FIGURE power_half_ratio_pct %.1f" $half_pct]

set missed 0
if {$idle_pct > $idle_limit_pct} {
  puts [format "power: idle is %.1f%% of full load, target %.0f%%" $idle_pct $idle_limit_pct]
  set missed 1
}
if {$half_pct > $half_limit_pct} {
  puts [format "power: half load is %.1f%% of full load, target %.0f%%" $half_pct $half_limit_pct]
  set missed 1
}

# The SRAM views charge energy on every clock edge, so these hold each
# SRAM's clock to its accesses
set sram_half_pct [expr {100.0 * $sram_mw(half) / $sram_mw(full)}]
puts [format "FIGURE power_sram_half_ratio_pct %.1f" $sram_half_pct]
if {$sram_mw(idle) > $sram_idle_limit_mw} {
  puts [format "power: SRAM estimate at idle is %.3f mW, target %.1f mW" $sram_mw(idle) $sram_idle_limit_mw]
  set missed 1
}
if {$sram_half_pct > $sram_half_limit_pct} {
  puts [format "power: SRAM estimate at half load is %.1f%% of full load, target %.0f%%" \
    $sram_half_pct $sram_half_limit_pct]
  set missed 1
}
if {$missed} {
  exit 1
}
puts "power: both ratios and the SRAM estimate within target"
exit 0
