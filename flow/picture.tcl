# ===========================================================================
# picture.tcl  image of the placed layout
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $flow_dir/place.def

# The supply straps would hide the cells
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $flow_dir/place.png
