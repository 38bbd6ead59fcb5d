# ===========================================================================
# readback_abstract.tcl  hand-off abstract and models around a wrapper
# ===========================================================================

set top      $::env(DESIGN_TOP)
set folder   $::env(HANDOFF_DIR)
set lef      $::env(READBACK_LEF)
set check    $::env(READBACK_DIR)
set wrapper  ${top}_wrapper
set corners  {ss tt ff}

file mkdir $check
set failures 0

# Every read must be silent, since a warning here is a line that the tool
# passed by. The notices allowed list model pins without arcs, which are
# the constant outputs, unread inputs and mode pins.
set allowed $::env(LAYOUT_ALLOWED_NOTICES)

proc quiet_read {label command} {
  global failures allowed
  if {[catch {with_output_to_variable text {uplevel #0 $command}} message]} {
    puts "FAIL $label: $message"
    puts "RESULT FAIL"
    exit 1
  }
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {![regexp {WARNING|ERROR|Warning:|Error:} $line]} {
      continue
    }
    set known 0
    foreach notice $allowed {
      if {[string first $notice $line] >= 0} {
        set known 1
      }
    }
    if {!$known} {
      puts "FAIL $label: $line"
      incr failures
    }
  }
}

# ---------------------------------------------------------------------------
# Abstract and models
# ---------------------------------------------------------------------------

quiet_read "technology LEF" [list read_lef $::env(TECH_LEF)]
quiet_read "abstract" [list read_lef $lef]

# The use of each pin as the abstract states it, since linking the models
# can change it
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "no master $top in the abstract"
}
set use {}
foreach mterm [$master getMTerms] {
  dict set use [$mterm getName] [$mterm getSigType]
}

define_corners {*}$corners
foreach corner $corners {
  set model $::env(READBACK_LIB_PREFIX)_$corner.lib
  if {![file exists $model]} {
    error "timing model $model not found"
  }
  quiet_read "model $corner" [list read_liberty -corner $corner $model]
}

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

# Buses from the abstract's bit pins, so that each port of the wrapper is
# that of the block
set width {}
set direction {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set name $bus
  } else {
    set bit -1
  }
  dict set direction $name [string tolower [$mterm getIoType]]
  if {![dict exists $width $name] || $bit + 1 > [dict get $width $name]} {
    dict set width $name [expr {$bit + 1}]
  }
}

set ports [lsort [dict keys $width]]
set declarations {}
set connections {}
foreach name $ports {
  set range [expr {[dict get $width $name] > 0 ? "\[[expr {[dict get $width $name] - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $direction $name] ${range}$name"
  lappend connections "    .$name\($name\)"
}

set channel [open $check/$wrapper.v w]
puts $channel "module $wrapper ("
puts $channel "[join $declarations ",\n"]\n);"
puts $channel "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

quiet_read "wrapper" [list read_verilog $check/$wrapper.v]
quiet_read "link" [list link_design $wrapper]

# ---------------------------------------------------------------------------
# Timing around the block
# ---------------------------------------------------------------------------

quiet_read "constraints" {
  create_clock -name core_clk -period 740.7  [get_ports core_clk]
  create_clock -name cfg_clk  -period 1481.4 [get_ports cfg_clk]
  set_input_delay  0 -clock core_clk [all_inputs -no_clocks]
  set_input_delay  0 -clock cfg_clk -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock core_clk [all_outputs]
  set_output_delay 0 -clock cfg_clk -add_delay [all_outputs]
}

foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable report {report_checks -corner $corner -path_delay $side -group_path_count 1 -digits 1}
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
      puts "PASS timed $corner $side: worst slack $slack ps around the block"
    } else {
      puts "FAIL timed $corner $side: no path through the block"
      incr failures
    }
  }
}

# ---------------------------------------------------------------------------
# Dump for the comparison with the database
# ---------------------------------------------------------------------------

set channel [open $check/abstract_lef.txt w]
puts $channel "size [$master getWidth] [$master getHeight]"
puts $channel "origin [lindex [$master getOrigin] 0] [lindex [$master getOrigin] 1]"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  puts $channel "pin $name [$mterm getIoType] [dict get $use $name]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $channel "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

# Model pins and directions, corner by corner
set channel [open $check/abstract_lib.txt w]
foreach corner $corners {
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    puts "FAIL model $corner: no cell $top"
    incr failures
    continue
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    puts $channel "$corner [get_property $pin name] [get_property $pin direction]"
  }
}
close $channel

if {$failures} {
  puts "RESULT FAIL $failures"
  exit 1
}
puts "RESULT PASS"
