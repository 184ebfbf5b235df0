# ============================================================================
# spare_cluster.tcl  Fault: one spare cluster taken out
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

# The cluster nearest the core's centre loses every cell, as a plan that
# skipped it would.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set chosen ""
set nearest 1000000000
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+c\d+)_tielo$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen $cluster
    }
  }
}
if {$chosen eq ""} {
  error "fault: no spare cluster"
}

set removed 0
foreach inst [$block getInsts] {
  if {[string match ${chosen}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fault: $removed cells of $chosen removed"

write_def $::env(FAULT_OUT)
