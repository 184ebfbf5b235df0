# ============================================================================
# spares.tcl  Spare-cell clusters on a grid over the rows
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Kind, cell and count of each cluster, set out in two rows of about equal
# width. Every input, the flop's clock included, is tied low by the
# cluster's TIELO cell. The TIEHI cell is left unconnected for a fix that
# needs a constant one.
set kinds {
  {inv   INVx2_ASAP7_75t_R   1}
  {buf   BUFx2_ASAP7_75t_R   1}
  {delay HB1xp67_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 1}
  {nor2  NOR2x1_ASAP7_75t_R  1}
  {and2  AND2x2_ASAP7_75t_R  1}
  {or2   OR2x2_ASAP7_75t_R   1}
  {nand3 NAND3x1_ASAP7_75t_R 1}
  {nor3  NOR3x1_ASAP7_75t_R  1}
  {and3  AND3x1_ASAP7_75t_R  1}
  {or3   OR3x1_ASAP7_75t_R   1}
  {xor2  XOR2x1_ASAP7_75t_R  1}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {flop  SDFHx1_ASAP7_75t_R  1}
}
set tie_low  [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]

proc width_of {master} {
  ord::dbu_to_microns [$master getWidth]
}

# Deal the cells to the two rows, widest first, each to the narrower row
set cells {}
foreach kind $kinds {
  lassign $kind name cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${name}_$index $master [width_of $master]]
  }
}
set cells [lsort -real -decreasing -index 2 $cells]
set stacks [list [list [list tielo $tie_low]] [list [list tiehi $tie_high]]]
set widths [list [width_of $tie_low] [width_of $tie_high]]
foreach entry $cells {
  lassign $entry name master width
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset stacks $row [linsert [lindex $stacks $row] end [list $name $master]]
  lset widths $row [expr {[lindex $widths $row] + $width}]
}
set site 0.054
set cluster_width [expr {ceil([tcl::mathfunc::max {*}$widths] / $site) * $site}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Spans of each row that no placed cell takes, in dbu, keyed by the row's
# bottom. The pass-through columns stay fences of the stage registers, so
# they take no spares.
set column [ord::microns_to_dbu [pass_column_width]]
set west   [expr {[$core xMin] + $column}]
set east   [expr {[$core xMax] - $column}]

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [ord::microns_to_dbu 0.27]
set site_dbu   [ord::microns_to_dbu $site]
set span       [ord::microns_to_dbu $cluster_width]

# Spans that placed cells take, by row bottom
set taken [dict create]
set row_base [$core yMin]
proc take {x0 y0 x1 y1} {
  set first [expr {($y0 - $::row_base) / $::row_height - 1}]
  set last  [expr {($y1 - $::row_base) / $::row_height + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set bottom [expr {$::row_base + $index * $::row_height}]
    if {[dict exists $::rows $bottom] && $bottom < $y1 && $y0 < $bottom + $::row_height} {
      dict lappend ::taken $bottom [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# A cluster fits where two neighbouring rows both span it and nothing
# placed overlaps it
proc fits {x y} {
  if {$x < $::west || $x + $::span > $::east} {
    return 0
  }
  foreach bottom [list $y [expr {$y + $::row_height}]] {
    if {![dict exists $::rows $bottom]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::rows $bottom] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x + $::span <= $x1 && ($x - $x0) % $::site_dbu == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::taken $bottom]} {
      foreach interval [dict get $::taken $bottom] {
        lassign $interval t0 t1
        if {$x < $t1 && $t0 < $x + $::span} {
          return 0
        }
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The core is cut into a grid of 7 by 5 cells, about 22 by 19 um, and the
# rows are sampled every micron. Each grid cell's cluster stands at the free
# spot nearest the centre of its samples, so that a cell half taken by a
# table still has its cluster among its rows. A cell with under a tenth of
# its area in rows gets none, and its few rows are served by the
# neighbouring clusters.
lassign {7 5} grid_columns grid_rows
set pitch_x   [expr {[$core dx] / $grid_columns}]
set pitch_y   [expr {[$core dy] / $grid_rows}]
set sample    [ord::microns_to_dbu 1.0]
set least     [expr {0.1 * $pitch_x * $pitch_y / ($sample * $row_height)}]
set bottoms   [lsort -integer [dict keys $rows]]
set row_origin [lindex [dict get $rows [lindex $bottoms 0]] 0 0]

set samples [dict create]
dict for {bottom segments} $rows {
  foreach segment $segments {
    lassign $segment x0 x1
    for {set x [expr {max($x0, $west)}]} {$x < min($x1, $east)} {incr x $sample} {
      set column_index [expr {min($grid_columns - 1, ($x - [$core xMin]) / $pitch_x)}]
      set row_index    [expr {min($grid_rows - 1, ($bottom - [$core yMin]) / $pitch_y)}]
      dict lappend samples "$row_index $column_index" [list $x [expr {$bottom + $row_height / 2}]]
    }
  }
}

proc nearest_spot {target_x target_y} {
  set target_x [expr {$target_x - $::span / 2}]
  set target_y [expr {$target_y - $::row_height}]
  for {set radius [ord::microns_to_dbu 2.0]} {$radius <= [ord::microns_to_dbu 16.0]} {incr radius $radius} {
    set best ""
    set best_distance $radius
    foreach bottom $::bottoms {
      set dy [expr {abs($bottom - $target_y)}]
      if {$dy > $radius} {
        continue
      }
      for {set offset 0} {$offset + $dy <= $best_distance} {incr offset $::site_dbu} {
        foreach x [list [expr {$target_x - $offset}] [expr {$target_x + $offset}]] {
          set x [expr {$::row_origin + (($x - $::row_origin) / $::site_dbu) * $::site_dbu}]
          set distance [expr {abs($x - $target_x) + $dy}]
          if {$distance <= $best_distance && [fits $x $bottom]} {
            set best [list $x $bottom]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

set clusters {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column_index 0} {$column_index < $grid_columns} {incr column_index} {
    set key "$row_index $column_index"
    if {![dict exists $samples $key] || [llength [dict get $samples $key]] < $least} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point [dict get $samples $key] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set count [llength [dict get $samples $key]]
    set spot [nearest_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$spot eq ""} {
      error "spares: no room for the cluster of grid cell $key"
    }
    lassign $spot x y
    take $x $y [expr {$x + $span}] [expr {$y + 2 * $row_height}]
    lappend clusters [list $row_index $column_index $x $y]
  }
}

# Reach of the clusters: the farthest row sample from its nearest cluster
set farthest 0
dict for {key points} $samples {
  foreach point $points {
    lassign $point px py
    set nearest 1000000000
    foreach cluster $clusters {
      lassign $cluster - - x y
      set nearest [expr {min($nearest, abs($px - $x - $span / 2) + abs($py - $y - $row_height))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Names are spare_rYcX_KIND (row and column of the grid cell), and the tie
# nets spare_rYcX_low. Gates and tie nets are held from repair; the
# flops are left free, since the tree builder stops on a held flop.
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report [format "%-9s %9s %9s" cluster "x um" "y um"]
foreach cluster $clusters {
  lassign $cluster row_index column_index x y
  set prefix [format "spare_r%dc%d" $row_index $column_index]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach stack $stacks row {0 1} {
    set bottom [expr {$y + $row * $row_height}]
    set cursor $x
    foreach entry $stack {
      lassign $entry name master
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [lindex [dict get $rows $bottom] 0 2]
      $inst setLocation $cursor $bottom
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth]}]
      if {$name eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $low
        }
      }
      if {![string match flop* $name]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  puts $report [format "%-9s %9.3f %9.3f" $prefix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Share and utilization
# ----------------------------------------------------------------------------

# Counted against the netlist's cells, taps and macros aside
set spare_count 0
set spare_area  0.0
set logic_count 0
set logic_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [ord::dbu_to_microns [[$row getBBox] dx]] * 0.27}]
}
set cluster_cells [expr {[llength [lindex $stacks 0]] + [llength [lindex $stacks 1]]}]
set line [format "spares: %d clusters of %d cells (%.3f x 0.54 um), %d cells, %.2f%% of the %d netlist cells, %.1f um2" \
  [llength $clusters] $cluster_cells $cluster_width $spare_count [expr {100.0 * $spare_count / $logic_count}] \
  $logic_count $spare_area]
puts $report $line
puts $line
set line [format "spares: grid of %d by %d cells of %.1f x %.1f um, every row sample within %.1f um (Manhattan) of a cluster" \
  $grid_columns $grid_rows [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] [ord::dbu_to_microns $farthest]]
puts $report $line
puts $line
set line [format "spares: utilization of the rows %.1f%% without the spares, %.1f%% with them" \
  [expr {100.0 * $logic_area / $row_area}] [expr {100.0 * ($logic_area + $spare_area) / $row_area}]]
puts $report $line
puts $line
close $report

write_stage 4_spares
