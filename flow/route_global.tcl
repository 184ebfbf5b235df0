# ============================================================================
# route_global.tcl  Global route, repair on its wires, congestion
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 7_cts 1

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on M2 to M7, within the specification's M1 to M7. M1 carries only
# the cells' own pins, and M8 the supply pins. Clock trunks stay on M4 and up.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design {*}$repair_design_options
repair_timing -setup
set before_hold [llength [$block getInsts]]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use $delay_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "grt: $hold_buffers hold buffers"

check_placement -verbose
set antenna_faults [check_antennas -report_file $reports/antenna_grt.txt]
puts "grt: $antenna_faults antenna faults"

write_stage 8_grt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage grt
source [file join [file dirname [info script]] report.tcl]
