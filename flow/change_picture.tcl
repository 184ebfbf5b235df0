# ============================================================================
# change_picture.tcl  Layout picture with a metal change marked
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

# Taken spares in the first highlight colour and the nets that the change
# made or joined in the second, over the cells, with every routing layer off
set reports $::env(REPORT_DIR)
set spares 0
foreach line [lrange [split [string trim [exec cat $reports/metal_change_spares.txt]] \n] 1 end] {
  if {[regexp {^\S+\s+(spare_\S+)} $line -> name]} {
    incr spares [select -type Inst -name $name -highlight 0]
  }
}
set nets 0
foreach line [split [exec cat $reports/metal_change_nets.txt] \n] {
  if {[regexp {^(\S+)\s+joined: (.*)$} $line -> name joined] && $joined ne "-"} {
    incr nets [select -type Net -name [string map {\\ {}} $name] -highlight 1]
  }
}
if {$spares == 0 || $nets == 0} {
  error "change_picture: $spares spares and $nets nets marked in $::env(PICTURE_DEF)"
}
puts "change_picture: $spares spares and $nets nets marked"
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -width 800 {*}$hidden \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_CHANGE)

exit
