# ============================================================================
# fill.tcl  Filler cells in every free site of the rows
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 9_route 1

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires beside them. Each threshold flavour has its own, so
# that the implant layers stay continuous along a row.
filler_placement [fillers]
global_connect
check_placement -verbose

# Fillers and taps must leave the routing clean
set violations [markers $::env(REPORT_DIR)/fill_drc.rpt]
puts "fill: $violations violations"
if {$violations} {
  error "fill: the fillers broke $violations rules"
}

write_stage 10_fill
