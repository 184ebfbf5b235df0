# ============================================================================
# slvt_cells.tcl  Fault: every second logic cell swapped to SLVT
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"

write_def $::env(FAULT_OUT)
