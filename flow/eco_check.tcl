# ============================================================================
# eco_check.tcl  Both modes timed again on the final layout
# ============================================================================

# The ECO repairs the functional mode and then scan shift, and the shift
# repair does not time the functional mode again. This step reads the final
# database (CHECK_STAGE) with the parasitics of its last extraction and one
# mode's constraints (CHECK_MODE, CHECK_SDC), a session for each mode, and
# fails on any setup or hold miss. It changes nothing.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
read_stage $stage 1 $::env(CHECK_SDC)
read_spef $::flow_dir/$stage.spef

set setup [worst_slack -max -scene slow]
set hold  [worst_slack -min -scene fast]
puts [format "eco check: %s, setup SS WNS %.1f ps, hold FF WNS %.1f ps" $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay max -scene slow -digits 1
  report_checks -path_delay min -scene fast -digits 1
  puts [format "eco check: %s misses on the final layout, setup %.1f ps, hold %.1f ps" $mode $setup $hold]
  error "eco check: $mode misses on the final layout"
}
