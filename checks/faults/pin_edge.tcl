# ============================================================================
# pin_edge.tcl  Fault: a west pass-through pin on the north edge
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

set die [$block getDieArea]
place_pin -pin_name {pass_in[0]} -layer M5 -force_to_die_boundary \
  -location [list 15.0 [ord::dbu_to_microns [$die yMax]]]

write_def $::env(FAULT_OUT)
