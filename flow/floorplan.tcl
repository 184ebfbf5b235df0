# ============================================================================
# floorplan.tcl  Outline, macro row, store banks and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design ecf_tile
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tables [lsort -dictionary [names [get_cells -filter "ref_name == fakeregfile_128x64" *]]]
set banks  [lsort -dictionary [names [get_cells -filter "ref_name == fakeram7_64x28" *]]]
lassign [master_size fakeregfile_128x64] table_width table_height
lassign [master_size fakeram7_64x28] bank_width bank_height

# Tables face each other in pairs across a channel, and an odd one out gets
# a channel of its own, so the row has one channel for every two tables.
set channels [expr {([llength $tables] + 1) / 2}]
set row_tables [expr {[llength $tables] * $table_width}]

# The core is sized for 50% utilization outside the macros, about 1.6:1.
# Its width is then held to a row with channels of 3 to 4 um, which the
# table row spans edge to edge.
set site_width 0.054
set row_height 0.27
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {$cell_area / 0.5 + $macro_area}]
  set core_width [expr {sqrt(1.6 * $core_area)}]
  set core_width [expr {max($row_tables + 3.0 * $channels, min($row_tables + 4.0 * $channels, $core_width))}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}

set margin 1.08
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# ----------------------------------------------------------------------------
# Table row
# ----------------------------------------------------------------------------

# Read pins lie low on the pin edge and write pins above them, so writes come
# down the channels from the north band and reads leave to the south. The
# tables are grouped by lane from west to east: MY puts the pins on the east
# edge and R0 on the west edge, so each pair faces its channel.
set channel [expr {($core_width - $row_tables) / $channels}]
set row_bottom [table_row_bottom $core_bottom $core_height]
set x $core_left
set index 0
foreach table $tables {
  if {$index % 2 == 0 && $index == [llength $tables] - 1} {
    set x [expr {$x + $channel}]
    set orientation R0
  } elseif {$index % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $channel}]
    set orientation R0
  }
  place_macro -macro_name $table -location [list [format %.3f $x] $row_bottom] -orientation $orientation
  set x [expr {$x + $table_width}]
  incr index
}

puts [format "table row: %d tables, %d channels of %.3f um, from y %.3f to %.3f" \
  [llength $tables] $channels $channel $row_bottom [expr {$row_bottom + $table_height}]]

# ----------------------------------------------------------------------------
# Store banks
# ----------------------------------------------------------------------------

# Two columns back to back in the middle of the north band, with the pins
# facing out to the loader and input logic on either side.
set bank_left [expr {round(($core_left + $core_right) / 2.0 / $site_width) * $site_width - $bank_width}]
set bank_bottom [expr {floor(($core_top - 2 * $bank_height) / $macro_step) * $macro_step}]
set index 0
foreach bank $banks {
  set column [expr {$index % 2}]
  set level  [expr {$index / 2}]
  place_macro -macro_name $bank \
    -location [list [format %.3f [expr {$bank_left + $column * $bank_width}]] [expr {$bank_bottom + $level * $bank_height}]] \
    -orientation [expr {$column == 0 ? "R0" : "MY"}]
  incr index
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Row pieces under 14 um, the channels among them, would get no tap, so they
# are left to routing.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] -row_min_width 14

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

write_stage 2_floorplan
