# ============================================================================
# global_classes.tcl  Path classes at global placement
# ============================================================================

# The global placement (5_global) timed on placement wires with ideal
# clocks, before any repair, with the reports of every later stage (summary,
# units, path classes) under the name "global". It changes nothing.
source [file join [file dirname [info script]] setup.tcl]

read_stage 5_global
estimate_parasitics -placement
set report_stage global
source [file join [file dirname [info script]] report.tcl]
