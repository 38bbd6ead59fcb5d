# ===========================================================================
# eco_hold.tcl  hold paths through the changed cells of the metal ECO
# ===========================================================================

# The timing pass of the ECO is routed and extracted like the final one.
# This session reads it at one corner, as sign-off does, and lists each
# path whose hold slack lies under the margin, with the first input pin
# on the path that belongs to a cell the ECO connected. A spare buffer
# chain in front of that pin delays this path alone.

set top      $::env(DESIGN_TOP)
set layout   $::env(ECO_LAYOUT_DIR)
set corner   $::env(ECO_HOLD_CORNER)
set margin   $::env(ECO_HOLD_MARGIN)
set out      $::env(ECO_HOLD_OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

read_db $layout/final/$top.odb
set block [ord::get_db_block]

set tag [dict get {slow SS fast FF} $corner]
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

# As in the final timing: parasitics, constraints, then the parasitics
# again once the clocks are propagated
set spef $layout/final/$top.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Cells of the ECO
# ---------------------------------------------------------------------------

# Every instance that a connection row names, under its name after the
# renames
set eco_cells [dict create]
set renames [dict create]
set channel [open $::env(ECO_CONNECTIONS)]
gets $channel header
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    pin_connect - pin_disconnect {
      dict set eco_cells [lindex $fields 1] 1
    }
    inst_rename {
      dict set renames [lindex $fields 1] [lindex $fields 2]
    }
  }
}
close $channel
dict for {old new} $renames {
  if {[dict exists $eco_cells $old]} {
    dict unset eco_cells $old
    dict set eco_cells $new 1
  }
}

# ---------------------------------------------------------------------------
# Paths under the margin
# ---------------------------------------------------------------------------

set report [open $out w]
puts $report [join {corner slack endpoint instance pin net} "\t"]
set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
             -endpoint_path_count 1 -sort_by_slack]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set sta_inst [get_property $pin instance]
    if {$sta_inst eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $sta_inst]]
    if {$inst eq "NULL" || ![dict exists $eco_cells [$inst getName]]} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set found [list [$inst getName] $pin_name [[[$inst findITerm $pin_name] getNet] getName]]
    break
  }
  if {$found eq {}} {
    set found {- - -}
  }
  puts $report [join [list $corner [format %.1f $slack] $endpoint {*}$found] "\t"]
  incr count
}
close $report
puts "ECO hold, $corner: $count paths under $margin ps"
