# ===========================================================================
# eco_picture.tcl  image of the area that the ECO changed
# ===========================================================================

# In the GUI an error would leave the session waiting, so any error ends it
if {[catch {
  set platform  $::env(PLATFORM_DIR)
  set eco_dir   $::env(ECO_LAYOUT_DIR)
  set final_dir $eco_dir/final
  set top       $::env(DESIGN_TOP)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $final_dir/$top.def

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------------------
  # Changed area
  # ---------------------------------------------------------------------------

  # The box around the cells that the connections name, with a margin of
  # 12 um. Long changed nets, such as a clock leaf, run out of it.
  set cells [dict create]
  set channel [open $::env(ECO_CONNECTIONS)]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] action first second
    switch -- $action {
      pin_connect - pin_disconnect {
        dict set cells $first 1
      }
      inst_rename {
        dict unset cells $first
        dict set cells $second 1
      }
    }
  }
  close $channel
  if {![dict size $cells]} {
    error "the connections name no cell"
  }

  set boxes {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the ECO's layout"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 12 * $dbu)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 12 * $dbu)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 12 * $dbu)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 12 * $dbu)}]
  set area [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
  puts "ECO picture: area $area um, [dict size $cells] cells"

  # ---------------------------------------------------------------------------
  # Image
  # ---------------------------------------------------------------------------

  # Only the changed nets are drawn, the cells that the connections name are
  # highlighted, and fill and taps are left out
  set changed 0
  set channel [open $eco_dir/patch/changed_nets.txt]
  while {[gets $channel line] >= 0} {
    gui::focus_net [$block findNet [lindex [split $line "\t"] 0]]
    incr changed
  }
  close $channel
  foreach name [dict keys $cells] {
    gui::highlight_inst $name 0
  }
  gui::set_display_controls {Instances/Physical/*} visible false

  # The resolution keeps the image near 2,000 pixels across
  set width [expr {[lindex $area 2] - [lindex $area 0]}]
  set resolution [expr {max(0.005, $width / 2000.0)}]
  save_image -resolution $resolution -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $final_dir/$top.png
  puts "ECO picture: $changed changed nets drawn"
} message]} {
  puts "ECO picture: FAIL, $message"
  exit 1
}
exit
