# ===========================================================================
# final_picture.tcl  images of the routed layout
# ===========================================================================

set platform  $::env(PLATFORM_DIR)
set final_dir $::env(FLOW_DIR)/final
set top       $::env(DESIGN_TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $final_dir/$top.def

# Whole block, with the supply straps hidden so the cells and wires show
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $final_dir/$top.png

# Signal wiring and its estimated congestion over the warp region and the
# east end of view A, where the sampler outputs meet the blend
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set x0 [expr {[$core xMin] / double($dbu) + 300.0}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {$x0 + 150.0}]
set y1 [expr {[$core yMax] / double($dbu)}]
save_image -resolution 0.06 -area [list $x0 $y0 $x1 $y1] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $final_dir/${top}_routing.png
