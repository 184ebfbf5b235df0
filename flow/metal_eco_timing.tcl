# ============================================================================
# metal_eco_timing.tcl  Slack through the spares that the change took
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One mode a session (ECO_MODE, ECO_SDC) on the extracted wires
set mode $::env(ECO_MODE)
read_stage 11_eco 1 $::env(ECO_SDC)
extract_stage 11_eco_$mode

set reports $::env(REPORT_DIR)
set spares {}
foreach line [split [exec cat $reports/metal_eco.txt] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    lappend spares $name
  }
}
if {![llength $spares]} {
  error "metal eco timing: no spare taken in $reports/metal_eco.txt"
}

set report [open $reports/metal_eco_${mode}_slack.txt w]
puts $report [format "%-28s %-6s %-6s %10s %10s" spare mode corner "setup ps" "hold ps"]
set missed 0
foreach name $spares {
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins $name/*] -path_delay $delay -corner $corner]
      if {![llength $paths]} {
        error "metal eco timing: no $delay path through $name at $corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    lassign $slacks setup hold
    set label [expr {$corner eq "slow" ? "SS" : "FF"}]
    puts $report [format "%-28s %-6s %-6s %10.1f %10.1f" $name $mode $label $setup $hold]
    puts [format "metal eco: %s %s %s setup %.1f ps, hold %.1f ps" $name $mode $label $setup $hold]
    if {$setup < 0 || $hold < 0} {
      set missed 1
    }
  }
}
close $report
report_checks -through [get_pins [lindex $spares 0]/*] -path_delay min_max -corner fast -digits 1 \
  > $reports/metal_eco_${mode}_paths.txt

set report_stage metal_eco_$mode
source [file join [file dirname [info script]] report.tcl]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/metal_eco_${mode}_limits.txt
puts "metal eco: $mode [exec head -2 $reports/metal_eco_${mode}_timing_summary.txt | tail -1]"
if {$missed} {
  error "metal eco timing: a path through a spare misses in $mode"
}
