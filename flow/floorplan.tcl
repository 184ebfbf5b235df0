# ============================================================================
# floorplan.tcl  Outline, two table rows, store banks and pins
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

# The core is sized for 50% utilization outside the macros at about 1.6:1.
# Its height is a whole number of macro steps.
set site_width 0.054
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {$cell_area / 0.5 + $macro_area}]
  set core_height [expr {round(sqrt($core_area / 1.6) / $macro_step) * $macro_step}]
  set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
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
# Table rows
# ----------------------------------------------------------------------------

# Tables are grouped by lane from their names. The first half of the lanes
# forms the upper row and the rest the lower row, each west to east.
lassign [master_size fakeregfile_128x64] table_width table_height
set lanes [dict create]
foreach table [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set name [get_full_name $table]
  if {![regexp {u_lane\[(\d+)\].*gen_table\[(\d+)\]} $name -> lane copy]} {
    error "floorplan: no lane in the table name $name"
  }
  dict set lanes $lane $copy $name
}
set lane_count [dict size $lanes]
set row_lanes  [expr {($lane_count + 1) / 2}]

# Each lane stands as [T0 | channel | T1 T2 | gap]: T0 and T1 face each
# other across the channel, and T2 faces the gap that holds the lane's own
# logic. A side strip holds a pass-through stage column and the tables' halo.
set side_strip [expr {[pass_column_width] + [lindex $row_halo 0]}]
set lane_width [expr {($core_width - 2 * $side_strip) / $row_lanes}]
set gap [expr {$lane_width - 3 * $table_width - $channel_width}]

# The lower row's read pins lie at the bottom of the pin edge, toward the
# south band, and its write pins face the pair unit above. The upper row is
# flipped about x, so that its writes come from the pair unit below and its
# reads leave to the north band. place_macro puts each pin edge on the M4
# tracks.
set orientations {
  lower {MY R0 MY}
  upper {R180 MX R180}
}

# Macro pins are M4 stubs 24 nm wide at the pin edge, and the macros' M4
# supply bars end 24 nm further in. A via dropped on a pin from an M5 track
# that crosses the pin reaches past it toward a bar and breaks the spacing.
# Each macro therefore stands so that an M5 track (offset 12 nm, pitch
# 48 nm) runs 12 nm outside its pin edge: a via there covers the outer half
# of the pin, and the next track lies over the bars, where no via fits. M3 is
# obstructed over the macros and gives no such via.
proc on_pin_tracks {x master orientation {round round}} {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  set edge [expr {$orientation in {R0 MX} ? 0.0 : $width}]
  set outside [expr {$orientation in {R0 MX} ? -0.012 : 0.012}]
  set track [expr {$x + $edge + $outside}]
  expr {[tcl::mathfunc::$round [expr {($track - 0.012) / 0.048}]] * 0.048 + 0.012 - $outside - $edge}
}

# Tables side by side keep a gap of at least the spacing of M1 to M3 between
# their obstructions, or abut exactly.
set macro_spacing 0.036

# Lanes start 144 nm apart, a whole number of M3 (36 nm) and M5 (48 nm)
# tracks, so that every table's pin edge has the same tracks beside it. In
# the third lane's channel an M3 track otherwise ran 3 nm inside the pin
# edge, and the router's vias there reached the macros' M4 supply bars
# (runs/r11_first_route.rst).
set lane_step 0.144

# ----------------------------------------------------------------------------
# Store banks
# ----------------------------------------------------------------------------

# Flush with the north edge of the core, so that no short row is left above
# them, and centred under the stream pins. Each pair faces a gap that holds
# its part of the store logic.
set banks [lsort -dictionary [names [get_cells -filter "ref_name == fakeram7_64x28" *]]]
lassign [master_size fakeram7_64x28] bank_width bank_height
set bank_gap   [expr {3 * $macro_step}]
set pair_gap   [expr {6 * $macro_step}]
set bank_span  [expr {4 * $bank_width + 2 * $bank_gap + $pair_gap}]
set bank_left  [expr {($core_left + $core_right - $bank_span) / 2.0}]
set m4_pitch   0.048
set bank_y     [expr {floor(($core_top - $bank_height) / $m4_pitch) * $m4_pitch}]
set offsets [list 0 [expr {$bank_width + $bank_gap}] \
  [expr {2 * $bank_width + $bank_gap + $pair_gap}] [expr {3 * $bank_width + 2 * $bank_gap + $pair_gap}]]

# ----------------------------------------------------------------------------
# Band heights
# ----------------------------------------------------------------------------

# The bands' heights follow from the units' areas (band_plan). Its estimate
# of each band's rows is corrected by what the last round measured once the
# macros stood and the rows were cut, and three rounds settle the heights.
set left_edge  [expr {$core_left + [pass_column_width]}]
set right_edge [expr {$core_right - [pass_column_width]}]
set losses [dict create north 0.0 middle 0.0 south 0.0]
foreach round {1 2 3} {
  if {$round > 1} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        odb::dbInst_destroy $inst
      } elseif {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
      }
    }
    initialize_floorplan \
      -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
      -core_area [list $core_left $core_bottom $core_right $core_top] \
      -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
  }
  set bands [band_plan $losses]
  set row_l_bottom [expr {$core_bottom + [dict get $bands south]}]
  set row_u_bottom [expr {$row_l_bottom + $table_height + [dict get $bands middle]}]

  dict for {lane copies} $lanes {
    set slot [expr {$lane % $row_lanes}]
    set row [expr {$lane < $row_lanes ? "upper" : "lower"}]
    set y [expr {$row eq "upper" ? $row_u_bottom : $row_l_bottom}]
    set left [expr {$side_strip + $core_left + round($slot * $lane_width / $lane_step) * $lane_step}]
    lassign [dict get $orientations $row] first second third
    set t0 [on_pin_tracks $left fakeregfile_128x64 $first]
    set t1 [on_pin_tracks [expr {$t0 + $table_width + $channel_width}] fakeregfile_128x64 $second]
    set t2 [on_pin_tracks [expr {$t1 + $table_width + $macro_spacing}] fakeregfile_128x64 $third ceil]
    foreach copy {0 1 2} x [list $t0 $t1 $t2] orientation [list $first $second $third] {
      place_macro -macro_name [dict get $copies $copy] -location [list $x $y] -orientation $orientation
    }
  }

  foreach bank $banks offset $offsets orientation {MY R0 MY R0} {
    set x [on_pin_tracks [expr {$bank_left + $offset}] fakeram7_64x28 $orientation]
    place_macro -macro_name $bank -location [list $x $bank_y] -orientation $orientation
  }

  cut_rows -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] -row_min_width $row_min_width

  set placed_rows {}
  foreach table [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    dict set placed_rows [ord::dbu_to_microns [[[sta::sta_to_db_inst $table] getBBox] yMin]] 1
  }
  lassign [lsort -real [dict keys $placed_rows]] lower upper
  set heights [dict create south [expr {$lower - $core_bottom}] \
    middle [expr {$upper - $lower - $table_height}] north [expr {$core_top - $upper - $table_height}]]
  set boxes [dict create \
    south  [list $left_edge $core_bottom $right_edge $lower] \
    middle [list $left_edge [expr {$lower + $table_height}] $right_edge $upper] \
    north  [list $left_edge [expr {$upper + $table_height}] $right_edge $core_top]]
  set measured [dict create]
  foreach band {north middle south} {
    set rows [row_area [list [lmap value [dict get $boxes $band] { ord::microns_to_dbu $value }]]]
    set estimate [expr {[dict get $bands capacity $band]
                        + ([dict get $heights $band] - [dict get $bands $band]) * [dict get $bands width]}]
    dict set losses $band [expr {[dict get $losses $band] + $estimate - $rows}]
    dict set measured $band $rows
  }
}

puts [format "bands: fill %.1f%% of the rows, units %s" [expr {100.0 * [dict get $bands fill]}] \
  [join [concat [lmap band {north middle south} { format "%s %.1f" $band [dict get $bands areas $band] }] \
    [lmap {lane area} [dict get $bands lanes] { format "lane %d %.1f" $lane $area }]] ", "]]
puts [format "bands: rows north %.1f, middle %.1f, south %.1f um2" \
  [dict get $measured north] [dict get $measured middle] [dict get $measured south]]
puts [format "table rows: %d lanes, %d a row, lane %.3f um (channel %.3f, gap %.3f), side strips %.3f um" \
  $lane_count $row_lanes $lane_width $channel_width $gap $side_strip]
puts [format "table rows: lower from y %.3f, upper from y %.3f; bands south %.3f, middle %.3f, north %.3f um" \
  $lower $upper [dict get $heights south] [dict get $heights middle] [dict get $heights north]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

write_stage 2_floorplan
