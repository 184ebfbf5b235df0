# ============================================================================
# picture.tcl  Layout picture and placement density map
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply straps
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_LAYOUT)

# Density in bins of eight rows, with no metal drawn
gui::set_heatmap Placement GridX 2.16
gui::set_heatmap Placement GridY 2.16
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $::env(PICTURE_DENSITY)
