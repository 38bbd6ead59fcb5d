# ===========================================================================
# eco_picture.tcl  image of the area that the ECO changed
# ===========================================================================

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

# The box around the pins and wires of the changed nets, with a margin of
# 2 um
set names {}
set channel [open $eco_dir/patch/changed_nets.txt]
while {[gets $channel line] >= 0} {
  lappend names [lindex [split $line "\t"] 0]
}
close $channel

# Opcodes of odb's wire decoder for a point and the end of the wire
set point      4
set point_ext  5
set end_decode 12

set boxes {}
foreach name $names {
  set net [$block findNet $name]
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_decode} {
      if {$op == $point || $op == $point_ext} {
        lassign [$decoder getPoint] x y
        lappend boxes [list $x $y $x $y]
      }
    }
  }
}
if {![llength $boxes]} {
  error "the changed nets have no pins"
}

set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [list [expr {$x0 / double($dbu) - 2.0}] [expr {$y0 / double($dbu) - 2.0}] \
  [expr {$x1 / double($dbu) + 2.0}] [expr {$y1 / double($dbu) + 2.0}]]
puts "ECO picture: area $area um"

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

# The resolution keeps the image near 2,000 pixels across
set width [expr {[lindex $area 2] - [lindex $area 0]}]
set resolution [expr {max(0.005, $width / 2000.0)}]
save_image -resolution $resolution -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $final_dir/$top.png
