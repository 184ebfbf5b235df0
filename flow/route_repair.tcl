# ============================================================================
# route_repair.tcl  Incremental repair of the routed design's last markers
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 9_detail 1

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Markers of the first route
# ----------------------------------------------------------------------------

# Only the signal nets that a marker names lose their wires and are routed
# again, with the first route's seed. Every other wire stays. Where three
# rounds leave markers, the same nets come back the same way, so up to three
# more rounds route them with seeds 1 to 3.
proc marked_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  lsort -unique $names
}

set violations [markers $reports/repair_markers.rpt]
set round 0
while {$violations && $round < 6} {
  incr round
  set names [marked_nets $reports/repair_markers.rpt]
  if {![llength $names]} {
    error "repair: $violations markers name no signal net"
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "repair: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set seed [expr {$round <= 3 ? 0 : $round - 3}]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $seed -verbose 1
  mend_routing
  set violations [markers $reports/repair_markers.rpt]
  puts "repair: round $round, seed $seed, [llength $names] nets routed again, $violations markers left"
}
marker_table $reports/repair_markers.rpt $reports/repair_markers.txt

set antenna_faults [check_antennas -report_file $reports/antenna_route.txt]
puts "repair: $violations markers and $antenna_faults antenna faults left"
if {$violations || $antenna_faults} {
  error "repair: $violations markers and $antenna_faults antenna faults left"
}

write_stage 9_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_stage 9_route
set report_stage route
source [file join [file dirname [info script]] report.tcl]
