# ============================================================================
# table_turn.tcl  Fault: an upper-row table turned to R0
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

set table [$block findInst {u_lane\[0\].u_unit.gen_table\[1\].u_table.u_table}]
if {$table eq "NULL"} {
  error "fault: no table u_lane\[0\] copy 1"
}
# The table keeps its box, only its pins turn away from their channel
set box [$table getBBox]
set left [$box xMin]
set bottom [$box yMin]
$table setPlacementStatus PLACED
$table setOrient R0
$table setLocation $left $bottom
$table setPlacementStatus FIRM

write_def $::env(FAULT_OUT)
