# ===========================================================================
# strip_paths.tcl  worst setup of the long buses along the strip
# ===========================================================================
#
# Reads a placed, clock-tree or routed database and reports, at SS, the
# worst setup slack of each bus that crosses the strip between regions, and
# the path of the worst. With STRIP_SPEF the routed parasitics are read,
# otherwise placement estimates stand in. A placed database has no clock
# tree yet, so STRIP_CLOCKS=ideal times it with ideal clocks.

set layout $::env(STRIP_LAYOUT)
if {![file exists $layout]} {
  puts "strip: $layout does not exist"
  exit 1
}
read_db $layout
source flow/corners.tcl
set ideal [expr {[info exists ::env(STRIP_CLOCKS)] && $::env(STRIP_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(FUNC_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STRIP_SPEF)] && $::env(STRIP_SPEF) ne ""} {
  read_spef $::env(STRIP_SPEF)
  set wires "routed parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Buses from west to east: from, to, what they carry
set buses {
  u_match_intake  u_solver        "match lists to the solver"
  u_solver        u_warp_addr     "solution rows to the warp"
  u_warp_addr     u_line_buffer_a "sample positions to view A"
  u_warp_addr     u_line_buffer_b "sample positions to view B"
  u_line_buffer_a u_sampler_a     "view A pair channels to the sampler"
  u_line_buffer_b u_sampler_b     "view B pair channels to the sampler"
  u_sampler_a     u_blend         "view A samples to the blend"
  u_sampler_b     u_blend         "view B samples to the blend"
}

puts "strip: worst setup at SS on $wires of $layout"
foreach {from to what} $buses {
  set starts [get_cells -quiet "$from.*"]
  set ends   [get_cells -quiet "$to.*"]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "strip: no cells named $from.* or $to.*"
    exit 1
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "strip: no timed path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "strip: %-38s %8.1f ps  %s -> %s" $what [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
exit 0
