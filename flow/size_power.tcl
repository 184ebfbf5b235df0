# ============================================================================
# size_power.tcl  Cells' power of a routed stage on the workload
# ============================================================================

# The activity is sign-off's, of the final layout, and is set by name, so a
# stage before the ECO lacks the ECO's cells and keeps pins that it removed.
set platform $::env(PLATFORM_DIR)
set stage    $::env(SIZE_POWER_STAGE)
set spef     $::env(SIZE_POWER_SPEF)
set activity $::env(SIZE_POWER_ACTIVITY)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach input [list $::env(FLOW_DIR)/$stage.odb $spef $activity] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "size power: no $input"
  }
}

# ----------------------------------------------------------------------------
# TT views, layout and extraction
# ----------------------------------------------------------------------------

foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_*.lib]
}
foreach view $::env(SIZE_POWER_MACRO_VIEWS) {
  read_liberty $view
}

read_db $::env(FLOW_DIR)/$stage.odb
read_spef $spef
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The file fills an array in sign-off's namespace, then sets the pins and
# ports that it names with a command that the layout tool lacks, so its
# entries are read here and set by set_power_activity. Densities are
# transitions a second, and the timer's time unit is the picosecond.
set channel [open $activity]
set lines 0
while {[gets $channel text] >= 0} {
  incr lines
  if {![string match "set *" $text]} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $text -> name density duty]} {
    fail "size power: line $lines of $activity not read: $text"
  }
  set entry([subst -nocommands -novariables $name]) [list $density $duty]
}
close $channel
if {![array exists entry]} {
  fail "size power: $activity sets no activity"
}

# Names as the activity file writes them, without escapes and with dots
set found [dict create]
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists entry($name)]} {
      lassign $entry($name) density duty
      set_power_activity $option $object -density [expr {$density * 1e-12}] -duty $duty
      dict set found $name 1
    }
  }
}
set entries [array size entry]
set missing [expr {$entries - [dict size $found]}]

# A connected pin without an entry takes the activity that the timer
# propagates to it
set connected 0
set propagated 0
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    continue
  }
  incr connected
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr propagated
  }
}
if {$missing == $entries} {
  fail "size power: none of the $entries activity entries is on $stage"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The macro views carry no internal or leakage power, so the Macro row holds
# only the switching on the memories' read data, which the power tables
# count with the cells.
with_output_to_variable text { report_power -digits 8 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $text -> internal switching leakage total]} {
  fail "size power: no Total row in the power report"
}

set line [format "%-8s %-20s %8d %9d %9d %9d %10.4f %10.4f %8.4f %10.4f" $stage [file tail $spef] \
  $entries $missing $connected $propagated [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
set header [expr {![file exists $::env(SIZE_POWER_REPORT)]}]
set report [open $::env(SIZE_POWER_REPORT) a]
if {$header} {
  puts $report [format "%-8s %-20s %8s %9s %9s %9s %10s %10s %8s %10s" stage extraction entries "not found" \
    pins propagated internal switching leakage "total mW"]
}
puts $report $line
close $report
puts "size power: $line"
