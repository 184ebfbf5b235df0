# ============================================================================
# wire_pieces.tcl  Pieces of a routed net and their overlaps
# ============================================================================

# A piece is one path segment, patch or via of a net's routing, in the
# order of the DEF, as a list of boxes {LAYER X1 Y1 X2 Y2}.
proc boxes_of {term} {
  set boxes {}
  foreach entry [$term getGeometries] {
    lassign $entry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc wire_pieces {net} {
  set pieces {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend pieces $boxes
    } else {
      lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $pieces
}

# Boxes on one layer that overlap, or touch where touching is enough
proc meet {first second touch} {
  foreach a $first {
    foreach b $second {
      lassign $a layer ax1 ay1 ax2 ay2
      lassign $b other bx1 by1 bx2 by2
      if {$layer ne $other} {
        continue
      }
      if {$touch ? ($ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2)
                 : ($ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2)} {
        return 1
      }
    }
  }
  return 0
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
