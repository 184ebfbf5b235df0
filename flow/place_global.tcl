# ============================================================================
# place_global.tcl  Pass columns, ties, global placement and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pass-through columns
# ----------------------------------------------------------------------------

# Stage 1 of the bus stands in a column at the west edge and stage 2 in one at
# the east edge, each beside the north and south bands only, so that a bit
# spends its whole cycle crossing the die and its port paths stay short.
set row_low  [$core yMax]
set row_high [$core yMin]
foreach table [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set box [[sta::sta_to_db_inst $table] getBBox]
  set row_low  [expr {min($row_low, [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
}
set clearance [ord::microns_to_dbu 2.16]
set bands [list \
  [$core yMin] [expr {$row_low - $clearance}] \
  [expr {$row_high + $clearance}] [$core yMax]]
set column_width [ord::microns_to_dbu 6.48]

proc pass_column {name cells left right} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach {low high} $::bands {
    odb::dbBox_create $region $left $low $right $high
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts "pass column $name: [llength $cells] registers"
}

pass_column pass_west [get_cells u_pass.stage1_q*] \
  [$core xMin] [expr {[$core xMin] + $column_width}]
pass_column pass_east [get_cells u_pass.stage2_q*] \
  [expr {[$core xMax] - $column_width}] [$core xMax]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis shares one tie cell among all constant pins, the tables' write
# masks among them. Each pin gets its own, placed beside it.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.70 {*}$global_placement_options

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
