# ============================================================================
# pins.tcl  Pin positions from the port list and the outline
# ============================================================================

# Positions follow from the port names and the core outline alone, never from
# where cells or macros stand, so that every revision in this outline gets the
# same pins.

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set pin_bottom [ord::dbu_to_microns [$core yMin]]
set pin_top    [ord::dbu_to_microns [$core yMax]]
set pin_middle [expr {$die_right / 2.0}]

# Tracks of the pin layers, M4 across the side edges and M5 along the others
set track_pitch  0.048
set track_offset 0.012

proc on_track {value} {
  expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}
}

proc bits {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [names [get_ports $pattern]]]
  }
  return $found
}

suppress_message PPL 70

set placed {}
proc place_row {names layer edge positions} {
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed $name
  }
}

# Evenly spread along a south or north edge, centred on the die
proc centred {count pitch} {
  set first [expr {$::pin_middle - ($count - 1) * $pitch / 2.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [on_track [expr {$first + $index * $pitch}]]
  }
  return $positions
}

# ----------------------------------------------------------------------------
# Pass-through bus, west in and east out
# ----------------------------------------------------------------------------

# The bus is spread evenly over the whole height of both side edges, and
# bit i leaves east at the height at which it entered west.
set keep_off 2.16
set pass_in  [bits {pass_in*}]
set pass_out [bits {pass_out*}]
set low   [expr {$pin_bottom + $keep_off}]
set pitch [expr {($pin_top - $keep_off - $low) / [llength $pass_in]}]
set heights {}
for {set index 0} {$index < [llength $pass_in]} {incr index} {
  lappend heights [on_track [expr {$low + ($index + 0.5) * $pitch}]]
}
place_row $pass_in  M4 west $heights
place_row $pass_out M4 east $heights

# ----------------------------------------------------------------------------
# Constituent stream, north
# ----------------------------------------------------------------------------

set north [bits {jet_in_ready jet_in_valid jet_in_data*}]
place_row $north M5 north [centred [llength $north] 0.96]

# ----------------------------------------------------------------------------
# Results, register port, scan, clocks and resets, south
# ----------------------------------------------------------------------------

set south [bits {
  scan_in* result_valid result_ready result_data*
  clk rst_n reg_clk reg_rst_n
  reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*
  scan_en scan_out*
}]
set south_pitch [expr {floor(0.8 * ($die_right - 2.16) / [llength $south] / $track_pitch) * $track_pitch}]
place_row $south M5 south [centred [llength $south] $south_pitch]

# Every port must have found its edge
set missing {}
foreach port [names [all_inputs]] {
  if {$port ni $placed} { lappend missing $port }
}
foreach port [names [all_outputs]] {
  if {$port ni $placed} { lappend missing $port }
}
if {[llength $missing]} {
  error "pins: no edge for [join $missing {, }]"
}
puts "pins: [llength $pass_in] west, [llength $pass_out] east, [llength $north] north, [llength $south] south"
