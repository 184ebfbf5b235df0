# ============================================================================
# spare_picture.tcl  Layout picture with the spare clusters marked
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# Macros and the spare cells alone, the spares in the first highlight colour
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
set spares [select -type Inst -name spare_* -highlight 0]
if {$spares == 0} {
  error "spare_picture: no spare cells in $::env(PICTURE_DEF)"
}
puts "spare_picture: $spares spare cells marked"
save_image -area $area -width 600 {*}$hidden \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_SPARES)

exit
