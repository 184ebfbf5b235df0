# ============================================================================
# spare_kind.tcl  Fault: every spare AND2 taken
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}

# Every AND2 reads the data of its nearest register, as a run of fixes that
# used up the kind would leave it, and every other kind stays free
set taken 0
foreach spare [$block getInsts] {
  if {![regexp {^spare_r\d+c\d+_and2_\d+$} [$spare getName]]} {
    continue
  }
  lassign [centre $spare] spare_x spare_y
  set data "NULL"
  set nearest 1000000000
  foreach register $registers {
    set term [$register findITerm D]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    lassign [centre $register] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set data [$term getNet]
    }
  }
  if {$data eq "NULL"} {
    error "fault: no register beside [$spare getName]"
  }
  set input [$spare findITerm A]
  $spare setDoNotTouch 0
  if {[$input getNet] ne "NULL"} {
    [$input getNet] setDoNotTouch 0
    $input disconnect
  }
  $input connect $data
  incr taken
}
if {!$taken} {
  error "fault: no spare AND2"
}
puts "fault: $taken spare AND2 cells taken"

write_def $::env(FAULT_OUT)
