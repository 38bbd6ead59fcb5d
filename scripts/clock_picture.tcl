# ===========================================================================
# clock_picture.tcl  image of the core_clk trunk and cfg_clk line
# ===========================================================================

# In the GUI an error would leave the session waiting, so any error ends it
if {[catch {
  set platform $::env(PLATFORM_DIR)
  set layout   $::env(CLOCK_DEF)
  set image    $::env(CLOCK_IMAGE)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout

  # Trunk and line nets drawn, repeaters and taps highlighted
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|cfg_line)_net_} [$net getName]]} {
      gui::focus_net $net
      incr nets
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|cfg_line)_} [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
      incr cells
    }
  }
  if {$nets == 0 || $cells == 0} {
    error "no trunk nets or cells in $layout"
  }
  gui::set_display_controls {Instances/Physical/*} visible false

  # The strip's west half at full height, where the line runs beside the
  # trunk, and the whole strip at a lower resolution
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x1  [expr {[$die xMax] / double($dbu)}]
  set y1  [expr {[$die yMax] / double($dbu)}]
  save_image -resolution [expr {$x1 / 2400.0}] -area [list 0 0 $x1 $y1] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $image
  puts "Clock picture: $nets nets, $cells cells"
} message]} {
  puts "Clock picture: FAIL, $message"
  exit 1
}
exit
