# ============================================================================
# correlation.tcl  Endpoint slacks of a stage on given parasitics
# ============================================================================

# Reads a routed stage (CORR_STAGE) with one mode's constraints (CORR_SDC)
# and a SPEF: CORR_SPEF names a file (such as sign-off's), or else the
# stage is extracted again here with CORR_EXTRACT's options and the result
# written to CORR_OUT.spef (CORR_VERSION names the extraction engine's
# version, if not the default). Writes the setup slack at SS and the hold slack
# at FF of every endpoint, one corner at a time, to CORR_OUT.tsv as
# "setup|hold <tab> slack in ps <tab> endpoint pin". It changes nothing.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CORR_STAGE)
set out   $::env(CORR_OUT)
read_stage $stage 1 $::env(CORR_SDC)

if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
  read_spef $::env(CORR_SPEF)
} else {
  set options [expr {[info exists ::env(CORR_EXTRACT)] ? $::env(CORR_EXTRACT) : ""}]
  if {[info exists ::env(CORR_VERSION)] && $::env(CORR_VERSION) ne ""} {
    set_extraction_version $::env(CORR_VERSION)
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$options
  write_spef $out.spef
  read_spef $out.spef
}

set channel [open $out.tsv w]
foreach {check side scene} {setup max slow hold min fast} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $end endpoint]]
    puts $channel [format "%s\t%.6f\t%s" $check [get_property $end slack] $pin]
    incr count
  }
  puts "correlation: $check $count endpoints"
}
close $channel
puts [format "correlation: setup SS WNS %.1f ps, hold FF WNS %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
