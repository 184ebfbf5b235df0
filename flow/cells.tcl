# ============================================================================
# cells.tcl  Cell counts of the synthesized netlist by unit
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design ecf_tile

# ----------------------------------------------------------------------------
# Count by unit and by threshold flavour
# ----------------------------------------------------------------------------

set units [dict create]
set flavours [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [unit_of [string map {\\ ""} [$inst getName]]]
  if {$unit eq ""} {
    set unit top
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict update units $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] cells registers sum
    incr cells
    if {[$master isSequential]} {
      incr registers
    }
    set entry [list $cells $registers [expr {$sum + $area}]]
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
  incr total
}

set report [open $::env(REPORT_DIR)/cells_by_unit.txt w]
puts $report [format "%-32s %8s %10s %10s" unit cells registers "area um2"]
set sum_area 0.0
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] cells registers area
  puts $report [format "%-32s %8d %10d %10.1f" $unit $cells $registers $area]
  set sum_area [expr {$sum_area + $area}]
}
puts $report [format "%-32s %8d %10s %10.1f" total $total "" $sum_area]
puts $report ""
dict for {flavour count} $flavours {
  puts $report [format "flavour %-4s %8d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
