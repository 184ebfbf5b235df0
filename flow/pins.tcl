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

# The bus pins stand beside the north and south bands only, since the table
# row reaches both side edges. Bit i leaves east at the height at which it
# entered west.
lassign [master_size fakeregfile_128x64] table_width table_height
set row_bottom [table_row_bottom $pin_bottom [expr {$pin_top - $pin_bottom}]]
set row_top    [expr {$row_bottom + $table_height}]
set keep_off   2.16
set spans [list \
  [list [expr {$pin_bottom + $keep_off}] [expr {$row_bottom - $keep_off}]] \
  [list [expr {$row_top + $keep_off}] [expr {$pin_top - $keep_off}]]]

set pass_in  [bits {pass_in*}]
set pass_out [bits {pass_out*}]
set length 0.0
foreach span $spans {
  set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
}

# Each band gets its share of the bits, evenly spaced
set heights {}
set left [llength $pass_in]
foreach span $spans {
  lassign $span low high
  set count [expr {$span eq [lindex $spans end] ? $left : round([llength $pass_in] * ($high - $low) / $length)}]
  set pitch [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend heights [on_track [expr {$low + ($index + 0.5) * $pitch}]]
  }
  set left [expr {$left - $count}]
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
