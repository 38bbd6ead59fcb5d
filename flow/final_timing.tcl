# ===========================================================================
# final_timing.tcl  timing reports of the final mws_top
# ===========================================================================

set flow_dir   $::env(FLOW_DIR)
set final_dir  $flow_dir/final
set report_dir $flow_dir/reports
set top        $::env(DESIGN_TOP)

file mkdir $report_dir

read_db $final_dir/$top.odb
source flow/corners.tcl

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The parasitics come ahead of the constraints, because each port budget
# takes as its reference the register nearest the mean clock arrival as
# the constraints are read. Read after them, a port path was off by up to
# 4 ps against sign-off. The file is read again once the clocks are
# propagated, as sign-off does.
set spef $final_dir/$top.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 1 >  $report_dir/final_slack.txt
report_tns -max -digits 1         >> $report_dir/final_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/final_slack.txt
report_tns -min -digits 1         >> $report_dir/final_slack.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_$corner.txt
}
report_clock_skew -setup -digits 1 >  $report_dir/final_skew.txt
report_clock_skew -hold -digits 1  >> $report_dir/final_skew.txt
report_clock_latency -digits 1     >  $report_dir/final_latency.txt
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 3 -digits 1 > $report_dir/final_${from}_to_${to}.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.txt
report_design_area > $report_dir/final_area.txt
report_cell_usage -verbose > $report_dir/final_cells.txt

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The registers behind each port, through its buffers, inverters and hold
# cells.
# An input counts only at a data pin, so the scan controls are left out.
proc port_registers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master_name]} {
      if {$direction eq "out" || [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set side [expr {$direction eq "in" ? "Y" : "A"}]
      lappend found {*}[port_registers [[$inst findITerm $side] getNet] $direction]
    }
  }
  return $found
}

# Clock arrival at each port register, midway between early and late, to
# compare with the mean arrival over all registers of its clock
set block [ord::get_db_block]
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_rst_n [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [port_registers $net $direction] {
    dict set registers $name 1
  }
}

set channel [open $report_dir/final_port_registers.txt w]
puts $channel [format "%-8s %-6s %9s %9s %9s %9s %8s" clock corner registers mean_ps min_ps max_ps off_ps]
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set times {}
    foreach name [dict keys $registers] {
      set pin [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
      if {$pin eq ""} {
        error "no clock pin on port register $name"
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $times]} {
      error "no port registers found on $clock"
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off  [expr {max($high - $mean, $mean - $low)}]
    puts $channel [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %8.1f" $clock $corner [llength $times] $mean $low $high $off]
  }
}
close $channel
