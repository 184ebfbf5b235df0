# ============================================================================
# layout_hooks.tcl  laypnr settings for the flow's steps
# ============================================================================

# laypnr leaves the nets of ports under case analysis unbuffered, and scan_en
# is held at 0 in func while it reaches every scan flop and clock gate.
lappend repair_design_options -case_ports

# The tree builder's bound on skew and clock slew, in ps. Skew is held under
# the port-register window less a reserve for routing.
lappend clock_tree_options -max_skew 25 -max_slew 60

# Once the tree's hold repair has padded every end, later repairs buffer
# only the ends that miss.
lappend hold_repair_options -hold_missed_only

# The router's own checker and its mending of the last markers
proc check_routing {file} {
  detailed_route -check_only -output_drc $file
}
proc mend_routing {} {
  finish_route
}
