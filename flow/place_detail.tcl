# ============================================================================
# place_detail.tcl  Legal placement, setup repair and placed timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_global

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 6_detail

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage detail
source [file join [file dirname [info script]] report.tcl]
