# ============================================================================
# power.tcl  Tap cells and the power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $row_halo 0] \
  -halo_width_y [lindex $row_halo 1] \
  -row_min_width $row_min_width

# Row pieces under 14 um beside the macros and in the side strips must
# still get their taps.
set block [ord::get_db_block]
set tapped [dict create]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    incr taps
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "taps: row [$row getName] from [ord::dbu_to_microns [$box xMin]] um has no tap"
    incr bare
  }
}
if {$bare} {
  error "taps: $bare rows without a tap"
}
puts "taps: $taps cells, every one of [llength [$block getRows]] rows has one"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps and their vias block the tracks beside a macro's pin edge. Their
# offset is chosen, in steps of the M7 track pitch, so that every VDD and VSS
# pair stands as far as it can from the pin edges of all macros.
set m7_width   0.544
set m7_spacing 0.288
set m7_pitch   10.80
set core_left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
    lappend pin_edges [ord::dbu_to_microns $edge]
  }
}
set m7_offset 0.0
set m7_clearance -1.0
for {set step 0} {$step * 0.064 < $m7_pitch} {incr step} {
  set offset [expr {$step * 0.064}]
  set clearance 1e9
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - $core_left - $offset + $m7_width / 2.0 + 2 * $m7_pitch, $m7_pitch)}]
    set span [expr {2 * $m7_width + $m7_spacing}]
    set clearance [expr {min($clearance, $phase < $span ? 0.0 : min($phase - $span, $m7_pitch - $phase))}]
  }
  if {$clearance > $m7_clearance} {
    set m7_offset $offset
    set m7_clearance $clearance
  }
}
puts [format "power: M7 straps at offset %.3f um, %.2f um from every macro pin edge" $m7_offset $m7_clearance]

# Rails on M1 and M2, vertical straps on M5 and M7, horizontal straps on M6,
# and horizontal M8 straps that are the block's supply pins. M7 joins M6 to
# M8, which run the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 0.800 -spacing 0.800 -pitch 21.60 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts between M6 and M7, and between M7 and M8, stand
# closer than the V6 and V7 spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars. Over the tables a grid of
# M5 straps crosses them and meets the core's M6 straps. The banks are too
# short for that, so the core's own M5 straps run over them and only the
# vias down to M4 are added.
define_pdn_grid -name tables -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid tables -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

define_pdn_grid -name banks -macro -cells fakeram7_64x28 -voltage_domains CORE -halo 1.08
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_stage 3_power
