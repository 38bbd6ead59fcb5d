# ===========================================================================
# sram_paths.tcl  SRAM clock gates, clock arrivals and access paths
# ===========================================================================
#
# Reads a placed, clock-tree or routed database and reports, for each SRAM
# at SS, the setup slack from its unit's flops to its clock gate's enable,
# the worst setup slack into its pins and out of its read data, and, once
# the tree is built, its clock arrival against the registers' mean. With
# SRAM_SPEF the routed parasitics are read, otherwise placement estimates
# stand in. SRAM_CLOCKS=ideal times a placed database with ideal clocks.

set layout $::env(SRAM_LAYOUT)
if {![file exists $layout]} {
  puts "sram: $layout does not exist"
  exit 1
}
read_db $layout
source flow/corners.tcl
set ideal [expr {[info exists ::env(SRAM_CLOCKS)] && $::env(SRAM_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set wires "routed parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimates"
}
read_sdc $::env(FUNC_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
    read_spef $::env(SRAM_SPEF)
  }
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc mean_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set clocks [expr {$ideal ? "ideal clocks" : "propagated clocks"}]
puts "sram: setup at SS on $wires of $layout, $clocks"
if {!$ideal} {
  set register_mean [mean_clock_arrival core_clk slow]
  puts [format "sram: registers' mean arrival of core_clk %.1f ps" $register_mean]
}
puts [format "sram: %-62s %9s %9s %9s %9s" macro enable_ps inputs_ps reads_ps clock_ps]

set worst_enable 1e9
set worst_read   1e9
set macros 0
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  set wrapper [string range $name 0 end-[string length .u_macro]]
  set gate [get_cells -quiet "$wrapper.u_gate.u_icg"]
  if {[llength $gate] != 1} {
    puts "sram: no clock gate beside $name"
    exit 1
  }
  set enable [worst_slack -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]
  set inputs [worst_slack -to [get_pins -of_objects $macro -filter "direction == input"]]
  set reads  [worst_slack -from [get_pins -of_objects $macro -filter "lib_pin_name =~ rd_out*"]]
  foreach figure {enable inputs reads} {
    if {[set $figure] eq ""} {
      puts "sram: no timed path for $figure of $name"
      exit 1
    }
  }
  set clock "-"
  if {!$ideal} {
    set arrival [mean_arrival [get_pins -of_objects $macro -filter "lib_pin_name == clk"]]
    if {$arrival eq ""} {
      puts "sram: no arrival of core_clk at $name"
      exit 1
    }
    set clock [format %+.1f [expr {$arrival - $register_mean}]]
  }
  puts [format "sram: %-62s %9.1f %9.1f %9.1f %9s" $name $enable $inputs $reads $clock]
  set worst_enable [expr {min($worst_enable, $enable)}]
  set worst_read   [expr {min($worst_read, $reads)}]
  incr macros
}
if {$macros != 19} {
  puts "sram: $macros SRAMs found, 19 expected"
  exit 1
}
puts [format "sram: worst enable %.1f ps, worst read %.1f ps over %d SRAMs" $worst_enable $worst_read $macros]
exit 0
