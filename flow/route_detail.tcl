# ============================================================================
# route_detail.tcl  Detailed route and routed timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 8_grt 1

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The router can leave a few markers at macro pins that lie beside one of
# the macro's supply bars, and its mending step clears most. Which pins
# remain depends on the router's random choices, so where markers are left
# the whole design is routed again with another seed, up to four routes.
set block [ord::get_db_block]
foreach seed {0 2 5 9} {
  if {$seed} {
    $block destroyNetWires
  }
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -or_seed $seed \
    -verbose 1
  mend_routing
  set violations [markers $reports/route_drc.rpt]
  puts "route: seed $seed, $violations violations"
  if {!$violations} {
    break
  }
}
set antenna_faults [check_antennas -report_file $reports/antenna_route.txt]
puts "route: $antenna_faults antenna faults"
if {$violations || $antenna_faults} {
  error "route: $violations violations and $antenna_faults antenna faults left"
}

write_stage 9_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_stage 9_route
set report_stage route
source [file join [file dirname [info script]] report.tcl]
