# ===========================================================================
# readback_sdc.tcl  hand-off constraints on the final netlist
# ===========================================================================

set top     $::env(DESIGN_TOP)
set sdc     $::env(READBACK_SDC)
set check   $::env(READBACK_DIR)
set label   [file rootname [file tail $sdc]]

file mkdir $check
set failures 0

proc fail {name text} {
  global failures
  puts "FAIL $name: $text"
  incr failures
}

foreach file [list $sdc $::env(READBACK_NETLIST) $::env(READBACK_SPEF)] {
  if {![file exists $file]} {
    error "$file not found"
  }
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ---------------------------------------------------------------------------

# The simulation netlist is the final one without taps and fillers, which
# have no timing view
source flow/libraries.tcl
read_verilog $::env(READBACK_NETLIST)
link_design $top

with_output_to_variable text {read_spef $::env(READBACK_SPEF)}
puts -nonewline $text
if {[regexp {WARNING|ERROR} $text]} {
  fail parasitics "the parasitics were read with warnings"
}

# Any warning while the constraints are read names an object that matches
# nothing, or a command that was passed by
with_output_to_variable text {read_sdc $sdc}
puts -nonewline $text
set warnings [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR|Warning|Error}]
if {[llength $warnings]} {
  fail "unmatched objects" "[llength $warnings] warnings, the first: [lindex $warnings 0]"
} else {
  puts "PASS unmatched objects: none in $sdc"
}

# ---------------------------------------------------------------------------
# Parasitics on every loaded net
# ---------------------------------------------------------------------------

# Drivers that load nothing, such as unused SRAM outputs and adder carries,
# have no wire to annotate
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
set unloaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail parasitics "unannotated driver $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
    puts "  unannotated load of $name"
  } else {
    incr unloaded
  }
}
if {$loaded} {
  fail parasitics "$loaded loaded drivers without parasitics"
} else {
  puts "PASS parasitics: every loaded net annotated ($unloaded drivers load nothing)"
}

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

# Each pin that check_setup names must have a timed path after all: the
# reset inputs are bounded by set_max_delay alone, and an unread input has
# no path. Any other entry fails.
proc timed_by_exception {object side} {
  set option [expr {$side eq "from" ? "-from" : "-to"}]
  with_output_to_variable text {report_checks $option $object -path_delay max -digits 1}
  expr {[regexp {Path Group: path delay} $text] && [regexp {slack \((MET|VIOLATED)\)} $text]}
}

proc unread_input {object} {
  set port [get_ports -quiet [get_full_name $object]]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  expr {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net]]}
}

# A spare flop has its clock pin on a tie cell until an ECO uses it
proc on_tied_clock {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if {$clock_pin eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

check_setup -verbose > $check/$label.check_setup.txt
set channel [open $check/$label.check_setup.txt r]
set report [read $channel]
close $channel

set category ""
set explained {}
set before $failures
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count category]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $category ne ""} {
    if {[on_tied_clock $name]} {
      dict lappend explained "pins of flops with a tied clock" $name
      continue
    }
    switch -glob -- $category {
      "input port* missing set_input_delay" {
        if {[timed_by_exception [get_ports $name] from]} {
          dict lappend explained "inputs bounded by set_max_delay" $name
          continue
        }
      }
      "unconstrained endpoint*" {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
          set object [get_ports -quiet $name]
        }
        if {[unread_input $object]} {
          dict lappend explained "unread inputs" $name
          continue
        }
        if {[timed_by_exception $object to]} {
          dict lappend explained "endpoints bounded by set_max_delay" $name
          continue
        }
      }
    }
    fail "constraint checks" "$category: $name"
    continue
  }
  if {[string trim $line] ne ""} {
    fail "constraint checks" "unparsed line: $line"
  }
}
if {$failures == $before} {
  set summary {}
  dict for {kind names} $explained {
    lappend summary "[llength $names] $kind"
  }
  puts "PASS constraint checks: no unconstrained endpoint; check_setup also names [join $summary {, }]"
}

# ---------------------------------------------------------------------------
# Slack at SS
# ---------------------------------------------------------------------------

foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  puts "FIGURE $label worst_slack_$side [string trim $text]"
}

if {$failures} {
  puts "RESULT FAIL $failures"
  exit 1
}
puts "RESULT PASS"
