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
  -row_min_width 14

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

# Rails on M1 and M2, vertical straps on M5 and M7, horizontal straps on M6,
# and horizontal M8 straps that are the block's supply pins. M7 joins M6 to
# M8, which run the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.80 -offset 2.000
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
