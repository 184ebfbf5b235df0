# ============================================================================
# place_global.tcl  Unit regions, global placement and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_spares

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
# lanes of a row and their band fill their rows alike: each slice grows from
# the tables' edge, a row at a time, while that brings its lane nearer the
# rows that this fill needs.
set plan [band_plan]
set gaps  [dict create]
set spans [dict create]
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
  dict set gaps  $lane [list [$third xMax] [$first yMin] $gap_end [$first yMax]]
  dict set spans $lane [list [$first xMin] $gap_end]
}

# A slice of some rows beyond the tables' keep-out, which ends on a row
# boundary so that no row is split between regions
proc slice {lane rows} {
  lassign [dict get $::spans $lane] x0 x1
  set halo [dbu [lindex $::row_halo 1]]
  set origin [$::core yMin]
  if {[lindex [dict get $::gaps $lane] 1] == $::upper_bottom} {
    set from [expr {$origin + int(ceil(double($::upper_top + $halo - $origin) / $::row_height)) * $::row_height}]
    list $x0 $::upper_top $x1 [expr {$from + $rows * $::row_height}]
  } else {
    set from [expr {$origin + int(floor(double($::lower_bottom - $halo - $origin) / $::row_height)) * $::row_height}]
    list $x0 [expr {$from - $rows * $::row_height}] $x1 $::lower_bottom
  }
}

set west [tcl::mathfunc::min {*}[lmap {lane span} $spans { lindex $span 0 }]]
set slices [dict create]
set band_lanes [dict create north {} south {}]
dict for {lane gap} $gaps {
  dict lappend band_lanes [expr {[lindex $gap 1] == $upper_bottom ? "north" : "south"}] $lane
}
set band_boxes [dict create \
  north [list $west $upper_top $right [$core yMax]] \
  south [list $west [$core yMin] $right $lower_bottom]]
set band_fill [dict create]
dict for {band lanes} $band_lanes {
  set area [dict get $plan areas $band]
  set rows [row_area [list [dict get $band_boxes $band]]]
  foreach lane $lanes {
    set area [expr {$area + [dict get $plan lanes $lane]}]
    set rows [expr {$rows + [row_area [list [dict get $gaps $lane]]]}]
  }
  set fill [expr {$area / $rows}]
  dict set band_fill $band $fill
  foreach lane $lanes {
    set need [expr {[dict get $plan lanes $lane] / $fill - [row_area [list [dict get $gaps $lane]]]}]
    set count 0
    while {[row_area [list [slice $lane [expr {$count + 1}]]]] - $need < $need - [row_area [list [slice $lane $count]]]} {
      incr count
    }
    dict set slices $lane [slice $lane $count]
  }
}

dict for {lane gap} $gaps {
  set cells {}
  foreach cell [get_cells "u_lane\\\[$lane\\\].u_unit.*"] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend cells $cell
    }
  }
  region lane_$lane [list $gap [dict get $slices $lane]] $cells
}

# The input and the store lie under the stream pins, beyond the lanes'
# slices of the north band. The sequencer, ratio unit, result queue and
# registers lie over their pins, below the slices of the south band. Each
# band also takes the rows between a shorter slice and the band's edge. The
# bands start at the lanes' west edge: the placer needs rows outside every
# region, and the strip beside the west stage column keeps them.
set north_from [tcl::mathfunc::max {*}[lmap {lane slice} $slices { lindex $slice 3 }]]
set south_to   [tcl::mathfunc::min {*}[lmap {lane slice} $slices { lindex $slice 1 }]]
set north_boxes [list [list $west $north_from $right [$core yMax]]]
set south_boxes [list [list $west [$core yMin] $right $south_to]]
dict for {lane slice} $slices {
  lassign $slice x0 y0 x1 y1
  if {$y0 == $upper_top && $y1 < $north_from} {
    lappend north_boxes [list $x0 $y1 $x1 $north_from]
  } elseif {$y1 == $lower_bottom && $y0 > $south_to} {
    lappend south_boxes [list $x0 $south_to $x1 $y0]
  }
}
region north $north_boxes [get_cells {u_input.* u_store.*}]
region south $south_boxes [get_cells {u_seq.* u_ratio.* u_result.* u_regs.* u_reg_port.*}]
puts [format "regions: fill of the north band and its lanes %.1f%%, of the south band and its lanes %.1f%%" \
  [expr {100.0 * [dict get $band_fill north]}] [expr {100.0 * [dict get $band_fill south]}]]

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
# Stage registers beside their pins
# ----------------------------------------------------------------------------

# Within its column each stage register is moved to the row of its pin
# before the chains are stitched. The fences alone let the placer shuffle
# them along the columns, up to 88 um from their pins.
foreach {stage port column} [list stage1_q pass_in [expr {([$core xMin] + $left) / 2}] \
                                  stage2_q pass_out [expr {($right + [$core xMax]) / 2}]] {
  foreach cell [get_cells u_pass.${stage}*] {
    regexp {\[(\d+)\]} [get_full_name $cell] -> bit
    set inst [sta::sta_to_db_inst $cell]
    set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
    set master [$inst getMaster]
    set site [dbu 0.054]
    set row [expr {int((([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height)}]
    set x [expr {[$core xMin] + (($column - [$master getWidth] / 2 - [$core xMin]) / $site) * $site}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  }
}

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

# Every endpoint constrained and every register clocked, but the spare
# flops, whose clock pins are tied low
with_output_to_variable setup_text {
  check_setup -verbose
}
set untimed {}
set heading ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![string match "*unclocked register/latch pins*" $heading]} {
      lappend untimed $heading
    }
  } elseif {[regexp {^\s+(\S+)} $line -> pin]} {
    if {![string match "*unclocked*" $heading] || ![string match spare_*/CLK $pin]} {
      lappend untimed $pin
    }
  }
}
if {[llength $untimed]} {
  puts $setup_text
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
