# ============================================================================
# leakage.tcl  Leakage of a stage's cells at one corner
# ============================================================================

# LEAKAGE_STAGE names the database, LEAKAGE_CORNER the corner (TT or SS),
# whose views alone are loaded. The line is added to LEAKAGE_REPORT. The
# macros draw the specification's fixed power and are left out; taps and
# fill have no leakage in the views.
set platform $::env(PLATFORM_DIR)
set corner   $::env(LEAKAGE_CORNER)
set stage    $::env(LEAKAGE_STAGE)
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/$stage.odb
foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The power report's groups: every standard cell counts, the macros not
with_output_to_variable text { report_power -digits 10 }
set leakage 0.0
set groups 0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> value]} {
    error "leakage: no $group row in the power report"
  }
  set leakage [expr {$leakage + $value}]
  incr groups
}
set cells [get_cells -filter "ref_name !~ fake*" *]
set counted [llength $cells]

set flavours [dict create]
foreach cell $cells {
  if {[regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  }
}
set line [format "%-6s %-3s leakage %8.4f mW over %d cells (%s)" $stage $corner [expr {$leakage * 1000.0}] \
  $counted [join [lmap {flavour count} [lsort -stride 2 $flavours] { format "%s %d" $flavour $count }] ", "]]
set report [open $::env(LEAKAGE_REPORT) a]
puts $report $line
close $report
puts "leakage: $line"
