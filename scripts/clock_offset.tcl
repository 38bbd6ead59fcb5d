# ===========================================================================
# clock_offset.tcl  cfg_clk offset that the crossing paths allow
# ===========================================================================
#
# Reads the final database with the parasitics of one corner and reports
# the least setup and hold slack of the paths from cfg_clk to core_clk and
# back, and from them how far the cfg_clk pin may arrive after or before
# the core_clk pin. A later cfg_clk takes its setup slack from the paths
# that it launches and its hold slack from those that it captures, and an
# earlier one the reverse.

set layout $::env(OFFSET_LAYOUT)
set spef   $::env(OFFSET_SPEF)
set corner $::env(OFFSET_CORNER)
foreach file [list $layout $spef] {
  if {![file exists $file]} {
    puts "offset: $file does not exist"
    exit 1
  }
}
if {![dict exists {ss SS ff FF} $corner]} {
  puts "offset: corner $corner is not ss or ff"
  exit 1
}
set tag [dict get {ss SS ff FF} $corner]

# One corner a session, as sign-off times them
read_db $layout
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Least slack between the clocks
proc least_slack {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "offset: no timed path from $from to $to ($delay)"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "offset: %s %-4s %-8s to %-8s %7.1f ps  %s -> %s" $::tag \
          [dict get {max setup min hold} $delay] $from $to $slack \
          [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  return $slack
}

set cfg_setup  [least_slack cfg_clk core_clk max]
set cfg_hold   [least_slack cfg_clk core_clk min]
set core_setup [least_slack core_clk cfg_clk max]
set core_hold  [least_slack core_clk cfg_clk min]

set late  [expr {min($cfg_setup, $core_hold)}]
set early [expr {min($core_setup, $cfg_hold)}]
puts [format "offset: %s cfg_clk may arrive up to %.1f ps after and %.1f ps before core_clk" $tag $late $early]
if {$late < 0 || $early < 0} {
  puts "offset: $tag a crossing path fails with the pins aligned"
  exit 1
}
exit 0
