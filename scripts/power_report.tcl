# ===========================================================================
# power_report.tcl  standard-cell power at idle, half and full load
# ===========================================================================

set layout       $::env(POWER_LAYOUT)
set activity_dir $::env(POWER_ACTIVITY)
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM

# Targets as a share of full load
set idle_limit_pct 15.0
set half_limit_pct 60.0

# ---------------------------------------------------------------------------
# Layout and typical corner
# ---------------------------------------------------------------------------

if {![file exists $layout]} {
  puts "power: $layout does not exist"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}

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
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics once the layout is routed, placement estimates before
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Pins that simulation names
# ---------------------------------------------------------------------------

# Register outputs carry the name of the register bit, which synthesis
# keeps with a suffix such as $_DFF_P_. Clock gates and SRAMs keep their
# instance path, so their outputs are found as INSTANCE.PIN.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set kept [get_cells -filter "ref_name =~ ICG*" *]
foreach macro $::env(MACROS) {
  set kept [concat $kept [get_cells -filter "ref_name == $macro" *]]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk cfg_clk}} {
    lappend inputs $port
  }
}

proc annotate {file} {
  global registers kept inputs
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "#"} {
      set bits([lindex $line 0]) [lrange $line 1 2]
    }
  }
  close $handle

  set found 0
  set missing 0
  set other_pins 0
  foreach cell $registers {
    regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] "" key
    if {![info exists bits($key)]} {
      incr missing
      continue
    }
    lassign $bits($key) activity duty
    incr found
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty $duty
      if {[get_property $pin lib_pin_name] eq "QN"} {
        set pin_duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -activity $activity -duty $pin_duty -clock core_clk
    }
  }
  foreach cell $kept {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set key [get_full_name $cell].[get_property $pin lib_pin_name]
      if {[info exists bits($key)]} {
        lassign $bits($key) activity duty
        set_power_activity -pins $pin -activity $activity -duty $duty -clock core_clk
        incr other_pins
      }
    }
  }
  foreach port $inputs {
    set key [get_full_name $port]
    if {[info exists bits($key)]} {
      lassign $bits($key) activity duty
      set_power_activity -input_ports $port -activity $activity -duty $duty -clock core_clk
      incr other_pins
    }
  }
  return [list $found $missing $other_pins]
}

# Share of pins whose activity comes from simulation
proc annotated_pct {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set annotated 0
  set total 0
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      puts "power: unparsed line of the annotation report: $line"
      exit 1
    }
    incr total $count
    if {$source ne "unannotated"} {
      incr annotated $count
    }
  }
  if {$total == 0} {
    puts "power: the annotation report counts no pin"
    exit 1
  }
  return [expr {100.0 * $annotated / $total}]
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

foreach {load run} $runs {
  set file $activity_dir/$run.activity
  if {![file exists $file]} {
    puts "power: $file does not exist"
    exit 1
  }
  set handle [open $file]
  gets $handle header
  close $handle
  puts "power: $load load from [string range $header 2 end]"
  lassign [annotate $file] found missing other_pins
  set register_pct [expr {100.0 * $found / ([llength $registers] + 0.0)}]
  if {$register_pct < 95.0} {
    puts "power: only $found of [llength $registers] registers were found in the $run dump"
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
  puts [format "power: %s load, %d of %d registers, %d gate, SRAM and port pins, %.2f%% of all pins annotated" \
    $load $found [llength $registers] $other_pins [annotated_pct]]
  puts [format "power: %s load, the rest propagated, SRAM macros %.3f mW left out" $load $macro_mw]
  puts [format "power: %s load, sequential %.3f, combinational %.3f, clock %.3f mW" $load \
    [expr {1000.0 * [lindex $groups 7]}] [expr {1000.0 * [lindex $groups 11]}] [expr {1000.0 * [lindex $groups 15]}]]
  puts [format "FIGURE power_%s_mw %.3f" $load $cell_mw($load)]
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
if {$missed} {
  exit 1
}
puts "power: both ratios within target"
exit 0
