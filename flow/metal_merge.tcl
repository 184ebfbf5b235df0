# ============================================================================
# metal_merge.tcl  Spliced layout of a metal change, checked and saved
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The layout with its new branches spliced in (MERGED_DEF) is read whole
# and checked as it will be made: the router's checker on every net, the
# antenna rule, and every net other than the changed ones against its
# start.
read_def $::env(MERGED_DEF)
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# A branch that joins an existing piece of its net lies partly on it, which
# the checker marks as an overlap of one net. A cut net's pieces that lead
# only to its lost pin go with the pin, but where they close a loop they
# stay as a stub, which the checker marks as a dead end of that net. Neither
# breaks a rule of the kit, and both are counted apart.
source $::env(CHANGE_FILE).tcl
set report $reports/metal_change_drc.rpt
markers $report
set channel [open $report]
set text [read $channel]
close $channel
set violations 0
set overlaps 0
set stubs 0
foreach {match type sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
  if {$type eq "Overlap" && [llength $sources] == 1} {
    incr overlaps
  } elseif {$type eq "DeadEnd" && [llength $sources] == 1 &&
            [lsearch -exact $cut_nets [regsub {^net:} [lindex $sources 0] {}]] >= 0} {
    incr stubs
  } else {
    incr violations
  }
}
set antenna_faults [check_antennas -report_file $reports/antenna_metal_change.txt]
puts "metal change: $violations violations, $overlaps overlaps of a branch on its own net, $stubs dead ends of stubs that cuts left, $antenna_faults antenna faults on the spliced layout"
if {$violations || $antenna_faults} {
  marker_table $reports/metal_change_drc.rpt $reports/metal_change_drc_table.txt
  error "metal change: $violations violations and $antenna_faults antenna faults on the spliced layout"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of other nets
# ----------------------------------------------------------------------------

proc net_routes {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last  [string first "\nEND NETS" $text]
  set routes [dict create]
  foreach entry [lrange [split [string map {"\n    - " "\x01"} [string range $text $first $last]] "\x01"] 1 end] {
    dict set routes [lindex [split $entry] 0] $entry
  }
  return $routes
}

set start_routes [net_routes $::env(START_DEF)]
set end_routes   [net_routes $::env(MERGED_DEF)]
set changed [lmap entry $routing {lindex $entry 0}]
set others {}
dict for {name route} $end_routes {
  if {[lsearch -exact $changed [string map {\\ {}} $name]] < 0 && [lsearch -exact $changed $name] < 0 &&
      (![dict exists $start_routes $name] || [dict get $start_routes $name] ne $route)} {
    lappend others $name
  }
}
puts "metal change: [llength $changed] nets changed, [llength $others] other nets differ from the start[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
if {[llength $others]} {
  error "metal change: nets outside the change differ from the start"
}

write_stage 11_eco
extract_stage 11_eco
