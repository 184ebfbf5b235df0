# ============================================================================
# route_detail.tcl  Detailed route with the router's seed pinned
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The global routes, or the threshold stage where a grade has one
read_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "8_grt"}] 1

set reports $::env(REPORT_DIR)

# A layout may bound the router's iterations (ROUTE_END_ITER), where its
# first route circles on a last few markers that the repair stage then
# routes again net by net
set iteration_options {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set iteration_options [list -droute_end_iter $::env(ROUTE_END_ITER)]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  {*}$iteration_options \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -or_seed 0 \
  -verbose 1
mend_routing

set violations [markers $reports/route_markers.rpt]
marker_table $reports/route_markers.rpt $reports/route_markers.txt
puts "route: $violations markers after the first route"

write_stage 9_detail
