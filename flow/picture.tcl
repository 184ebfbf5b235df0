# ============================================================================
# picture.tcl  Layout picture, density and congestion maps
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

# Every picture shows the die, whatever the size of the offscreen window
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

set no_metal {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend no_metal -display_option [list Layers/$layer false]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Macros, pins and the signal wires of M7, without the supply straps and
# fillers. At this size the lower layers would cover the whole die.
if {[info exists ::env(PICTURE_LAYOUT)]} {
  set lower {}
  foreach layer {M2 M3 M4 M5 M6 M8 M9} {
    lappend lower -display_option [list Layers/$layer false]
  }
  save_image -area $area -width 480 {*}$lower \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_LAYOUT)
}

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------

# Bins of eight rows
if {[info exists ::env(PICTURE_DENSITY)]} {
  gui::set_heatmap Placement GridX 2.16
  gui::set_heatmap Placement GridY 2.16
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -area $area -width 600 {*}$no_metal \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $::env(PICTURE_DENSITY)
}

# ----------------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------------

# The global route is redone here with the flow's layers and adjustment,
# since the heat map needs the router's own grid.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 600 {*}$no_metal \
    -display_option {Heat\ Maps/Routing\ Congestion true} \
    $::env(PICTURE_CONGESTION)
}

exit
