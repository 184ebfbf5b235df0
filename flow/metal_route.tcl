# ============================================================================
# metal_route.tcl  New branches of a metal change, routed on held wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_scripts wire_pieces.tcl]

# A scratch layout from the pruned DEF, in which every existing wire is
# special wiring that the router keeps as it is. The routes of the nets with
# new pins alone go to ROUTED_DEF, for the splice into the layout.
read_def $::env(PRUNED_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

source $::env(CHANGE_FILE).tcl
set changes [dict create]
foreach entry $routing {
  lassign $entry name added anchor
  if {[llength $added]} {
    dict set changes $name [dict create added $added anchor $anchor]
  }
}

# Pieces that an earlier try joined a branch to and left markers at
set skipped {}
if {[file exists $::env(ECO_SKIP)]} {
  set channel [open $::env(ECO_SKIP)]
  set skipped [split [string trim [read $channel]] "\n"]
  close $channel
}


# ----------------------------------------------------------------------------
# Existing wires made special
# ----------------------------------------------------------------------------

# Wires become boxes of the shape type STRIPE, which the router reads at
# their drawn size, and vias keep their origin. The piece at the place to
# leave out, if one is given, is not held.
proc hold_wire {net target {skip -1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $target ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  set index -1
  while {[$iterator next $shape]} {
    incr index
    if {$index == $skip} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}
}

set held_nets 0
set held_shapes 0
set routed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changes $name]} {
    lappend routed $net
    continue
  }
  incr held_shapes [hold_wire $net $net]
  $net setSpecial
  incr held_nets
}

# A routed net keeps its new pins, and its existing wires join a held net
# that the router neither reroutes nor crosses, with its other pins. One
# straight piece of those wires on M2 to M4, the nearest to the new pins,
# becomes a pin of the routed net instead, so that the router joins the new
# branch to the existing wire there.
set anchors [open $::env(ROUTED_DEF).anchors w]
foreach net $routed {
  set name [$net getName]
  set added [dict get $changes $name added]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set spots {}
  foreach pin $added {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    lappend spots [centre [$block findInst $inst_name]]
  }
  set pieces [wire_pieces $net]
  set best ""
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set piece [lindex $pieces $index]
    if {[llength $piece] != 1 || [lsearch -exact $skipped "anchor $name $index"] >= 0} {
      continue
    }
    lassign [lindex $piece 0] layer x1 y1 x2 y2
    set width [[$tech findLayer $layer] getWidth]
    if {[lsearch -exact {M2 M3 M4} $layer] < 0 || max($x2 - $x1, $y2 - $y1) < 72 ||
        min($x2 - $x1, $y2 - $y1) != $width} {
      continue
    }
    set gap 0.0
    foreach spot $spots {
      set gap [expr {$gap + [distance $spot [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]}]
    }
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $index $gap]
    }
  }
  set held [odb::dbNet_create $block "${name}__held"]
  $held setSpecial
  if {$best eq ""} {
    error "metal route: $name has no straight piece on M2 to M4 to join its branch to"
  }
  set index [lindex $best 0]
  lassign [lindex [lindex $pieces $index] 0] layer x1 y1 x2 y2
  incr held_shapes [hold_wire $net $held $index]
  foreach term [$net getITerms] {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[lsearch -exact $added $pin] < 0} {
      $term disconnect
      $term connect $held
    }
  }
  if {[llength [$net getBTerms]]} {
    error "metal route: $name reaches a port, which this step does not join"
  }
  set port [odb::dbBTerm_create $net "${name}__anchor"]
  $port setIoType INPUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  puts $anchors [list $name $index]
}
close $anchors
puts "metal route: $held_nets nets held with $held_shapes shapes, [llength $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the branches
# ----------------------------------------------------------------------------

# M5 and above are held, so the branches keep to M2 to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
mend_routing

# The scratch layout differs from the real one where a branch joins: the
# held part of a net meets its own anchor pin, and pieces left out at the
# anchor open line ends. Its markers are listed for reference, and the check
# that decides is the one of the spliced layout (flow/metal_merge.tcl).
set report $::env(REPORT_DIR)/metal_route_drc.rpt
puts "metal route: [markers $report] markers in the scratch layout"
set antenna_faults [check_antennas -report_file $::env(REPORT_DIR)/antenna_metal_route.txt]
puts "metal route: $antenna_faults antenna faults"
write_def $::env(ROUTED_DEF)
