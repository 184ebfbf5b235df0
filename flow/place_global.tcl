# ============================================================================
# place_global.tcl  Unit regions, global placement and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each unit is held to its place in the floorplan during global placement.
# The placer closes every region that holds cells to all other cells, so the
# regions together cover the core between the stage columns, and each cell
# of the top level joins the region that most of its neighbours are in. All
# but the stage columns are taken off again after global placement, so that
# legalization, the clock tree and repair use the rows where they need them.
proc region {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  dict set ::regions $name $boxes
}
set regions [dict create]

proc dbu {value} {
  ord::microns_to_dbu $value
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Rows inside a set of boxes, in um2
proc row_area {boxes} {
  set area 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      if {$width > 0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
        set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$row_box dy]]}]
      }
    }
  }
  return $area
}

# Outline of the table rows and lanes
set tables [dict create]
set row_tops [dict create]
foreach table [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  regexp {u_lane\[(\d+)\].*gen_table\[(\d+)\]} [get_full_name $table] -> lane copy
  set box [[sta::sta_to_db_inst $table] getBBox]
  dict set tables $lane $copy $box
  dict set row_tops [$box yMin] [$box yMax]
}
lassign [lsort -integer [dict keys $row_tops]] lower_bottom upper_bottom
set lower_top [dict get $row_tops $lower_bottom]
set upper_top [dict get $row_tops $upper_bottom]
set column [dbu [pass_column_width]]
set left   [expr {[$core xMin] + $column}]
set right  [expr {[$core xMax] - $column}]
set row_height [dbu 0.27]

# Stage 1 of the pass-through bus stands along the whole west edge and stage
# 2 along the whole east edge, so that a bit spends its whole cycle crossing
# the die and its port paths stay short. These two stay fences.
region pass_west [list [list [$core xMin] [$core yMin] $left [$core yMax]]] [get_cells u_pass.stage1_q*]
region pass_east [list [list $right [$core yMin] [$core xMax] [$core yMax]]] [get_cells u_pass.stage2_q*]

# The pair unit writes every table, so it lies between the rows, and its
# write bus reaches each lane from the middle.
region pair [list [list $left $lower_top $right $upper_bottom]] [get_cells u_pair.*]

# A lane's logic lies in the gap that its third table faces, and spills into
# a slice of the band that its reads leave to, along the whole lane. The
# slice is as tall as the spill needs at 75%, in whole rows.
set slices [dict create]
dict for {lane copies} $tables {
  set first [dict get $copies 0]
  set third [dict get $copies 2]
  set gap_end $right
  dict for {other others} $tables {
    set next [[dict get $others 0] xMin]
    if {[[dict get $others 0] yMin] == [$first yMin] && $next > [$third xMax] && $next < $gap_end} {
      set gap_end $next
    }
  }
  set gap [list [$third xMax] [$first yMin] $gap_end [$first yMax]]
  set cells {}
  foreach cell [get_cells "u_lane\\\[$lane\\\].u_unit.*"] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend cells $cell
    }
  }
  set spill [expr {[cell_area [lmap cell $cells { sta::sta_to_db_inst $cell }]] / 0.75 - [row_area [list $gap]]}]
  set height [expr {max(1, int(ceil($spill / [ord::dbu_to_microns [expr {$gap_end - [$first xMin]}]] / 0.27))) * $row_height}]
  if {[$first yMin] == $upper_bottom} {
    set from [expr {$upper_top + [dbu [lindex $row_halo 1]]}]
    set slice [list [$first xMin] $upper_top $gap_end [expr {$from + $height}]]
  } else {
    set from [expr {$lower_bottom - [dbu [lindex $row_halo 1]]}]
    set slice [list [$first xMin] [expr {$from - $height}] $gap_end $lower_bottom]
  }
  dict set slices $lane $slice
  region lane_$lane [list $gap $slice] $cells
}

# The input and the store lie under the stream pins, beyond the lanes'
# slices of the north band. The sequencer, ratio unit, result queue and
# registers lie over their pins, below the slices of the south band.
set north_from [tcl::mathfunc::max {*}[lmap {lane slice} $slices { lindex $slice 3 }]]
set south_to   [tcl::mathfunc::min {*}[lmap {lane slice} $slices { lindex $slice 1 }]]
region north [list [list $left $north_from $right [$core yMax]] \
  [list $left $upper_top [lindex [dict get $slices 0] 0] $north_from]] \
  [get_cells {u_input.* u_store.*}]
region south [list [list $left [$core yMin] $right $south_to] \
  [list $left $south_to [lindex [dict get $slices 3] 0] $lower_bottom]] \
  [get_cells {u_seq.* u_ratio.* u_result.* u_regs.* u_reg_port.*}]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Each table's write mask gets a tie cell of its own, so that one wire runs
# along the pin edge instead of 64 wires down the channel.
set mask_tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set index 0
foreach table [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set inst [sta::sta_to_db_inst $table]
  set net [odb::dbNet_create $block mask_high_$index]
  set tie [odb::dbInst_create $block $mask_tie mask_tie_$index]
  [$tie findITerm H] connect $net
  foreach term [$inst getITerms] {
    if {[string match wmask_in* [[$term getMTerm] getName]]} {
      $term disconnect
      $term connect $net
    }
  }
  incr index
}
set_dont_touch [get_nets mask_high_*]

# Synthesis shares one tie cell among the other constant pins. Each gets its
# own, placed beside it.
repair_tie_fanout -separation 0.5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Cells of the top level join their neighbours' region, the south band where
# they have none. Nets of a hundred pins and more (clocks, resets, scan
# enable) say nothing about a cell's place.
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set votes [dict create]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] >= 100} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  set choice south
  set best 0
  dict for {name count} $votes {
    if {$count > $best && ![string match pass_* $name]} {
      set choice $name
      set best $count
    }
  }
  [$block findGroup $choice] addInst $inst
}

global_placement -timing_driven -density 0.70 {*}$global_placement_options

# Rows taken by each region's cells, then the regions but the stage columns
# are taken off.
set report [open $::env(REPORT_DIR)/regions.txt w]
puts $report [format "%-10s %8s %10s %10s %6s" region cells "area um2" "rows um2" used]
dict for {name boxes} $regions {
  set members [[$block findGroup $name] getInsts]
  set area [cell_area $members]
  set rows [row_area $boxes]
  puts $report [format "%-10s %8d %10.1f %10.1f %5.1f%%" $name [llength $members] $area $rows \
    [expr {100.0 * $area / $rows}]]
  if {![string match pass_* $name]} {
    set group [$block findGroup $name]
    foreach inst $members {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
close $report

# ----------------------------------------------------------------------------
# Clock gates beside their macros
# ----------------------------------------------------------------------------

# A clock gate that clocks macros stands among their clock pins, so that the
# macros can be clocked straight from its output, a tree level ahead of its
# registers. The placer leaves it near the unit's enable logic.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    [sta::sta_to_db_inst $gate] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stitch.tcl]

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_design_options
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every endpoint constrained and every register clocked
if {![check_setup -verbose]} {
  error "global: the constraints leave paths untimed"
}

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "global: [$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}

# Macros fixed inside the core and clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global: macro [$macro getName] is not fixed inside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "global: macros [$macro getName] and [$other getName] overlap"
    }
  }
}

write_stage 5_global
