# ===========================================================================
# clock_arrivals.tcl  insertion delay and skew of the clock trees
# ===========================================================================
#
# Reads the final database with its parasitics and reports, for each clock
# at SS and FF, the clock's arrival at the clock pins of its flops and
# latches and at those of the SRAMs: least, mean and greatest, and the
# spread between them, from the clock port with no source latency. Each
# arrival is the mean of the early and the late one, so the timing derates
# cancel.

set layout $::env(CLOCK_LAYOUT)
set spef   $::env(CLOCK_SPEF)
foreach file [list $layout $spef] {
  if {![file exists $file]} {
    puts "clock: $file does not exist"
    exit 1
  }
}
read_db $layout
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

foreach clock {core_clk cfg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "clock: $clock reaches no register"
    exit 1
  }
  foreach corner {slow fast} {
    foreach kind {registers SRAMs} {
      set times {}
      foreach pin $pins {
        # The SRAMs' clock pins count among the registers' ones
        set macro [string match fakeram* [get_property [$pin instance] ref_name]]
        if {($kind eq "SRAMs") != $macro} {
          continue
        }
        set time [arrival $pin $corner $clock]
        if {$time eq ""} {
          puts "clock: no arrival of $clock at [get_full_name $pin] at $corner"
          exit 1
        }
        lappend times $time
      }
      if {[llength $times] == 0} {
        continue
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %-8s %-4s %-9s %5d pins  least %6.1f  mean %6.1f  greatest %6.1f  spread %5.1f ps" \
        $clock [dict get {slow SS fast FF} $corner] $kind [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
}
exit 0
