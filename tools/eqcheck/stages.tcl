# ============================================================================
# stages.tcl  Flow synthesis repeated with its inner stages written
# ============================================================================

# gatesyn tools/eqcheck/stages.tcl STAGES NETLIST SDC REPORTS RTL...
# The stages guide the proof and leave the netlist as it was, so the run
# must give the flow's netlist byte for byte, which make compares.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages
}

source [file join [file dirname [info script]] .. synthesize.tcl]
