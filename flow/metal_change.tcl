# ============================================================================
# metal_change.tcl  Spare connections of a metal change, wires kept
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The routed layout (ECO_START) is read as it is. No cell is added, removed,
# moved, resized or swapped, and no wire is touched here: the patch
# (ECO_PATCH) connects spares, and the changed nets with their pins go to
# CHANGE_FILE for the routing of the new branches (flow/metal_route.tcl).
read_db $::env(ECO_START)
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {pin_name $term}]]
  }
  return $pins
}

# Layers that the change must leave as they are
set held_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}

set start_cells [cell_state]
set start_pins  [net_pins]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source [file join $flow_scripts spare_patch.tcl]
source [file join $flow_scripts wire_pieces.tcl]
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Cells held
# ----------------------------------------------------------------------------

set end_cells [cell_state]
set moved 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    puts "metal change: cell $name changed or went"
    incr moved
  }
}
if {$moved || [dict size $end_cells] != [dict size $start_cells]} {
  error "metal change: the patch moved, resized, added or removed cells"
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Each changed net lists its new pins and the pins that it lost. A net that
# keeps pins of its own also names the one nearest to its new pins, where
# the new branch joins it. A lost pin is cut from its net by dropping every
# piece of the net's wire that overlaps the pin's shapes, then every piece
# that no longer reaches a pin of the net. Pieces are counted in the order of
# the net's routing in the DEF.
# Pins and pieces that a piece meets, each pin a list of boxes
proc degree {index pieces alive pins} {
  set count 0
  foreach pin $pins {
    incr count [meet [lindex $pieces $index] $pin 1]
  }
  for {set other 0} {$other < [llength $pieces]} {incr other} {
    if {$other != $index && [lindex $alive $other] && [meet [lindex $pieces $index] [lindex $pieces $other] 1]} {
      incr count
    }
  }
  return $count
}

# Whether a piece meets a pin or a piece other than the one it hangs on, so
# that a patch on a dead end does not hold the end
proc reaches_on {index from pieces alive pins} {
  foreach pin $pins {
    if {[meet [lindex $pieces $index] $pin 1]} {
      return 1
    }
  }
  for {set other 0} {$other < [llength $pieces]} {incr other} {
    if {$other != $index && $other != $from && [lindex $alive $other] &&
        [meet [lindex $pieces $index] [lindex $pieces $other] 1]} {
      return 1
    }
  }
  return 0
}

# Ends of a piece that meet nothing: each end of a wire, as a square of its
# width, and each metal of a via
proc free_ends {index pieces alive pins} {
  set piece [lindex $pieces $index]
  set ends {}
  if {[llength $piece] == 1} {
    lassign [lindex $piece 0] layer x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$x2 - $x1 > $y2 - $y1} {
      lappend ends [list $layer $x1 $y1 [expr {$x1 + $width}] $y2] [list $layer [expr {$x2 - $width}] $y1 $x2 $y2]
    } else {
      lappend ends [list $layer $x1 $y1 $x2 [expr {$y1 + $width}]] [list $layer $x1 [expr {$y2 - $width}] $x2 $y2]
    }
  } else {
    foreach box $piece {
      if {[string match M* [lindex $box 0]]} {
        lappend ends $box
      }
    }
  }
  set free 0
  foreach end $ends {
    set met 0
    foreach pin $pins {
      if {[meet [list $end] $pin 1]} {
        set met 1
        break
      }
    }
    for {set other 0} {!$met && $other < [llength $pieces]} {incr other} {
      if {$other != $index && [lindex $alive $other] && [meet [list $end] [lindex $pieces $other] 1] &&
          [reaches_on $other $index $pieces $alive $pins]} {
        set met 1
      }
    }
    if {!$met} {
      incr free
    }
  }
  return $free
}

proc cut_pieces {net lost} {
  set pieces [wire_pieces $net]
  set count [llength $pieces]
  set alive {}
  for {set index 0} {$index < $count} {incr index} {
    lappend alive [expr {![meet [lindex $pieces $index] [concat {*}$lost] 0]}]
  }
  set kept_pins {}
  foreach term [$net getITerms] {
    lappend kept_pins [boxes_of $term]
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend kept_pins $boxes
    }
  }
  set reached {}
  set queue {}
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $alive $index] && [meet [lindex $pieces $index] [concat {*}$kept_pins] 1]} {
      lappend reached $index
      lappend queue $index
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $alive $other] && [lsearch -exact $reached $other] < 0 &&
          [meet [lindex $pieces $index] [lindex $pieces $other] 1]} {
        lappend reached $other
        lappend queue $other
      }
    }
  }

  # Pieces left with a free end, which had none before, go as well, until
  # every end again lies on a pin or another piece
  set every [lrepeat $count 1]
  set before {}
  for {set index 0} {$index < $count} {incr index} {
    lappend before [degree $index $pieces $every [concat $kept_pins $lost]]
  }
  set ends_before {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ends_before [free_ends $index $pieces $every [concat $kept_pins $lost]]
  }
  set alive [lrepeat $count 0]
  foreach index $reached {
    lset alive $index 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $alive $index]} {
        set now [degree $index $pieces $alive $kept_pins]
        set free [free_ends $index $pieces $alive $kept_pins]
        if {($now <= 1 && $now < [lindex $before $index]) || $free > [lindex $ends_before $index]} {
          lset alive $index 0
          set changed 1
        }
      }
    }
  }
  set dropped {}
  for {set index 0} {$index < $count} {incr index} {
    if {![lindex $alive $index]} {
      lappend dropped $index
    }
  }
  list $count $dropped
}

set end_pins [net_pins]
set net_lines {}
set cut_nets {}
set anchor_cells [dict create]
set entries {}
set routing {}
set added_count 0
set cut_count 0
dict for {name pins} $end_pins {
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  if {$before eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set added {}
  set kept {}
  set joined {}
  foreach term [$net getITerms] {
    if {[lsearch -exact $before [pin_name $term]] < 0} {
      lappend joined [pin_name $term]
    }
  }
  foreach term [$net getITerms] {
    if {[lsearch -exact $before [pin_name $term]] < 0} {
      lappend added $term
    } else {
      lappend kept $term
    }
  }
  set removed {}
  set lost {}
  foreach path $before {
    if {[lsearch -exact $pins $path] < 0} {
      regexp {^(.*)/([^/]+)$} $path -> inst_name pin
      lappend removed $path
      lappend lost [boxes_of [[$block findInst $inst_name] findITerm $pin]]
    }
  }
  set pieces 0
  set dropped {}
  if {[llength $removed] && [$net getWire] ne "NULL"} {
    lassign [cut_pieces $net $lost] pieces dropped
    if {![llength $dropped]} {
      error "metal change: no piece of [$net getName] lies on its lost pins"
    }
    set all_pieces [wire_pieces $net]
    foreach index $dropped {
      foreach box [lindex $all_pieces $index] {
        if {[lsearch -exact $::held_layers [lindex $box 0]] >= 0} {
          error "metal change: the cut of [$net getName] would take a piece off [lindex $box 0]"
        }
      }
    }

    # A cluster's tie net runs over its spares' pins. Once a spare is taken
    # the tie net is routed again whole, within M2 to M4, so that it leaves
    # room at the taken spare's pins. So is a net whose wire is cut down to
    # the vias on its pins, since a branch joins a straight piece of wire.
    set straight 0
    for {set index 0} {$index < $pieces} {incr index} {
      set piece [lindex $all_pieces $index]
      if {[lsearch -exact $dropped $index] < 0 && [llength $piece] == 1} {
        lassign [lindex $piece 0] layer x1 y1 x2 y2
        if {[lsearch -exact {M2 M3 M4} $layer] >= 0 && max($x2 - $x1, $y2 - $y1) >= 72} {
          set straight 1
        }
      }
    }
    if {[string match spare_*_low $name] || !$straight} {
      set pieces_all [wire_pieces $net]
      foreach piece $pieces_all {
        foreach box $piece {
          if {[lsearch -exact {M1 M2 M3 M4 V1 V2 V3} [lindex $box 0]] < 0} {
            error "metal change: $name, to be routed again whole, reaches [lindex $box 0]"
          }
        }
      }
      set dropped {}
      for {set index 0} {$index < $pieces} {incr index} {
        lappend dropped $index
      }
      set added [$net getITerms]
      set kept {}
    }
  }
  set anchor ""
  if {[llength $added] && [llength $kept]} {
    set best ""
    foreach term $kept {
      if {[lsearch -exact $skipped [pin_name $term]] >= 0 || [dict exists $anchor_cells [[$term getInst] getName]]} {
        continue
      }
      set gap 0.0
      foreach new $added {
        set gap [expr {$gap + [distance [centre [$term getInst]] [centre [$new getInst]]]}]
      }
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $term $gap]
      }
    }
    if {$best eq ""} {
      error "metal change: [$net getName] has no pin left to join its new branch to"
    }
    set anchor [pin_name [lindex $best 0]]
    dict set anchor_cells [[[lindex $best 0] getInst] getName] 1
  }
  incr added_count [llength $added]
  incr cut_count [llength $removed]
  if {[llength $removed]} {
    lappend cut_nets $name
  }
  set fields {}
  lappend fields "\"added\": \[[join [lmap term $added {json_string [pin_name $term]}] {, }]\]"
  lappend fields "\"removed\": \[[join [lmap path $removed {json_string $path}] {, }]\]"
  lappend fields "\"pieces\": $pieces"
  lappend fields "\"dropped\": \[[join $dropped {, }]\]"
  lappend fields "\"anchor\": [expr {$anchor eq "" ? "null" : [json_string $anchor]}]"
  lappend fields "\"wired\": [expr {[$net getWire] ne "NULL" ? "true" : "false"}]"
  lappend entries "[json_string $name]: {[join $fields {, }]}"
  lappend net_lines [format "%-34s joined: %s" $name [expr {[llength $joined] ? [join $joined " "] : "-"}]]
  lappend net_lines [format "%-34s cut:    %s" "" [expr {[llength $removed] ? [join $removed " "] : "-"}]]
  lappend routing [list $name [lmap term $added {pin_name $term}] $anchor]
}
set channel [open $::env(CHANGE_FILE) w]
puts $channel "{\"nets\": {\n  [join $entries ",\n  "]\n}}"
close $channel

# The same for the routing step, as a Tcl list of net, new pins and anchor
set channel [open $::env(CHANGE_FILE).tcl w]
puts $channel [list set routing $routing]
puts $channel [list set cut_nets $cut_nets]
close $channel
puts "metal change: [llength $entries] nets changed, $added_count pins joined, $cut_count pins cut"

write_def $::env(PATCH_DEF)

set report [open $reports/metal_change_nets.txt w]
puts $report [join $net_lines "\n"]
close $report

# ----------------------------------------------------------------------------
# Spares taken
# ----------------------------------------------------------------------------

# Each taken spare with the distance to its farthest load, its wire to all
# the pins it joins, and its loads
set report [open $reports/metal_change_spares.txt w]
puts $report [format "%-13s %-22s %-6s %-20s %8s %8s %8s %8s  %s" gate spare kind cell "x um" "y um" "load um" "wire um" loads]
foreach entry $taken {
  lassign $entry name spare kind cell farthest wire
  set inst [$block findInst $spare]
  set net [[output_of $inst] getNet]
  set loads {}
  set farthest 0.0
  foreach term [$net getITerms] {
    if {$term ne [output_of $inst]} {
      lappend loads [pin_name $term]
      set farthest [expr {max($farthest, [distance [centre $inst] [centre [$term getInst]]])}]
    }
  }
  lassign [centre $inst] x y
  puts $report [format "%-13s %-22s %-6s %-20s %8.2f %8.2f %8.1f %8.1f  %s" $name $spare $kind $cell \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $farthest $wire [join $loads " "]]
}
if {[llength $clock_net]} {
  puts $report ""
  puts $report [format "flop clock: %s, a leaf of clk without a clock gate, %.1f um from its nearest u_regs register" {*}$clock_net]
}
if {[llength $chain_note]} {
  lassign $chain_note port count lengths
  puts $report "scan: the flop joins $port, which now holds $count flops (chains of [join $lengths /] flops before)"
}
close $report
