# ============================================================================
# layout_hooks.tcl  laypnr settings for the flow's steps
# ============================================================================

# laypnr leaves the nets of ports under case analysis unbuffered, and scan_en
# is held at 0 in func while it reaches every scan flop and clock gate.
lappend repair_design_options -case_ports
