# ============================================================================
# metal_change_timing.tcl  Slack through the spares of a metal change
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One mode a session (ECO_MODE, ECO_SDC) on the extracted wires
set mode $::env(ECO_MODE)
read_stage 11_eco 1 $::env(ECO_SDC)
extract_stage 11_eco_$mode

set reports $::env(REPORT_DIR)
set spares {}
foreach line [lrange [split [exec cat $reports/metal_change_spares.txt] \n] 1 end] {
  if {[regexp {^\S+\s+(spare_\S+)} $line -> name]} {
    lappend spares $name
  }
}
if {![llength $spares]} {
  error "metal change timing: no spare taken in $reports/metal_change_spares.txt"
}

# A spare reached only from the register port's held request fields has no
# hold check in func, where those paths are bounded as a crossing; its hold
# reads "none". A spare with no setup path fails.
set report [open $reports/metal_change_${mode}_slack.txt w]
puts $report [format "%-24s %-6s %-6s %10s %10s" spare mode corner "setup ps" "hold ps"]
set missed 0
foreach name $spares {
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins $name/*] -path_delay $delay -corner $corner]
      if {[llength $paths]} {
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
      } elseif {$delay eq "max"} {
        error "metal change timing: no setup path through $name at $corner"
      } else {
        lappend slacks none
      }
    }
    lassign $slacks setup hold
    set label [expr {$corner eq "slow" ? "SS" : "FF"}]
    puts $report [format "%-24s %-6s %-6s %10s %10s" $name $mode $label $setup $hold]
    puts "metal change: $name $mode $label setup $setup ps, hold $hold ps"
    if {$setup < 0 || ($hold ne "none" && $hold < 0)} {
      set missed 1
    }
  }
}
close $report
report_checks -through [get_pins [lindex $spares 0]/*] -path_delay min_max -corner fast -digits 1 \
  > $reports/metal_change_${mode}_paths.txt

set report_stage metal_change_$mode
source [file join [file dirname [info script]] report.tcl]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/metal_change_${mode}_limits.txt
puts "metal change: $mode [exec head -2 $reports/metal_change_${mode}_timing_summary.txt | tail -1]"
if {$missed} {
  error "metal change timing: a path through a spare misses in $mode"
}
