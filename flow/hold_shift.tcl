# ============================================================================
# hold_shift.tcl  Hold repair under the scan-shift constraints
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# In shift both clocks are one domain and every register shifts, so paths
# that the functional mode leaves without hold check are timed here. Only
# ends that miss get buffers, and the stage's database is written back.
set stage $::env(HOLD_STAGE)
read_stage $stage 1 $::env(SHIFT_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
global_connect
check_placement -verbose
puts "shift: [expr {[llength [$block getInsts]] - $before}] hold buffers"
puts [format "shift: hold FF WNS %.1f ps, setup SS WNS %.1f ps" \
  [worst_slack -min -scene fast] [worst_slack -max -scene slow]]

write_stage $stage
