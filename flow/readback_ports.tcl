# ===========================================================================
# readback_ports.tcl  flat timing of chosen ports at SS
# ===========================================================================

set top    $::env(DESIGN_TOP)
set check  $::env(READBACK_DIR)

# Port names from the first column of the list
set channel [open $::env(READBACK_PORTS) r]
set ports {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend ports [lindex $line 0]
  }
}
close $channel
if {![llength $ports]} {
  error "no ports in $::env(READBACK_PORTS)"
}

file mkdir $check

# Flat timing as sign-off sees it at SS: final netlist, parasitics and the
# project's own constraints with the tree built
source flow/libraries.tcl
read_verilog $::env(READBACK_NETLIST)
link_design $top
read_spef $::env(READBACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The words of the first line that matches
proc column {text pattern} {
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line]} {
      set words [regexp -all -inline {\S+} $line]
      return $words
    }
  }
  error "no line matching '$pattern'"
}

proc slack_of {text} {
  if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in the report"
  }
  return $slack
}

set channel [open $check/ports_flat.txt w]
puts $channel "# port kind clock value_ps clock_slew_ps data_slew_ps"
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "port $name not found"
  }
  set direction [get_property $port direction]
  set fields {-fields {slew} -digits 2 -format full_clock_expanded}

  if {$direction eq "input"} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -from $port -path_delay $side {*}$fields}
      set slack [slack_of $text]
      regexp {Endpoint: .*?clocked by (\S+)\)} $text -> clock
      set period [get_property [get_clocks $clock] period]

      # The budget line's time is the external arrival, counted from the
      # edge at the clock port, at which the slack is the one reported
      set external [lindex [column $text {input external delay}] 1]
      set slew_clock [lindex [column $text "\\s$clock \\(in\\)"] 0]
      set slew_data [lindex [column $text "\\s[string map {[ \\[ ] \\]} $name] \\(in\\)"] 0]
      if {$side eq "max"} {
        set value [expr {$period - ($slack + $external)}]
        set kind setup
      } else {
        set value [expr {$external - $slack}]
        set kind hold
      }
      puts $channel [format "%s %s %s %.2f %s %s" $name $kind $clock $value $slew_clock $slew_data]
    }
  } else {
    foreach side {max min} {
      with_output_to_variable text {report_checks -to $port -path_delay $side {*}$fields}
      slack_of $text
      regexp {Startpoint: .*?clocked by (\S+)\)} $text -> clock
      set arrival [lindex [column $text {data arrival time}] 0]
      set slew_clock [lindex [column $text "\\s$clock \\(in\\)"] 0]
      puts $channel [format "%s %s %s %.2f %s -" $name clock_to_out_$side $clock $arrival $slew_clock]
    }
  }
}
close $channel
puts "RESULT PASS"
