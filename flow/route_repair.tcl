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
# rounds leave markers, the same nets come back the same way, mostly where
# two nets reach adjacent pins through the same access track. Up to three
# more rounds then also route again the nets of every pin within 0.6, 1.2
# and 2.4 um of a marker, so that those pins may take other access points.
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

# Signal nets of the pins within a distance (um) of a marker's box
proc pin_nets {file reach} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set windows {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend windows [lmap value [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] {
      expr {round($value * $units)}
    }]
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set pin [$term getBBox]
        if {[$pin xMax] >= $left && [$pin xMin] <= $right && [$pin yMax] >= $bottom && [$pin yMin] <= $top} {
          lappend names [$net getName]
        }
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
  if {$round > 3} {
    set reach [expr {0.6 * 2 ** ($round - 4)}]
    set names [lsort -unique [concat $names [pin_nets $reports/repair_markers.rpt $reach]]]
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
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 0 -verbose 1
  mend_routing
  set violations [markers $reports/repair_markers.rpt]
  puts "repair: round $round, [llength $names] nets routed again, $violations markers left"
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
