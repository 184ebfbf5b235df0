# ============================================================================
# spare_flop.tcl  Fault: a spare flop taken and left off the chains
# ============================================================================

# FAULT_IN and FAULT_OUT name a DEF or a database, by their extension
if {[file extension $::env(FAULT_IN)] eq ".odb"} {
  read_db $::env(FAULT_IN)
  set block [ord::get_db_block]
} else {
  source [file join [file dirname [info script]] open_def.tcl]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The spare flop nearest the core's centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spare ""
set nearest 1000000000
foreach inst [$block getInsts] {
  if {[regexp {^spare_r\d+c\d+_flop_\d+$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set spare $inst
    }
  }
}
if {$spare eq ""} {
  error "fault: no spare flop"
}

# Its data and clock go to those of the nearest functional scan flop, as a
# fix that adds a register would wire them, and its scan pins stay tied.
lassign [centre $spare] spare_x spare_y
set model ""
set nearest 1000000000
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set model $inst
  }
}
if {$model eq ""} {
  error "fault: no scan flop beside [$spare getName]"
}

# The tie nets of a final layout are held against repair, and a fix
# releases the one that it leaves
$spare setDoNotTouch 0
foreach pin {D CLK} {
  set net [[$model findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "fault: [$model getName]/$pin is open"
  }
  set term [$spare findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 0
    $term disconnect
  }
  $term connect $net
}
puts [string map {\\ {}} "fault: [$spare getName] takes D and CLK of [$model getName]"]

if {[file extension $::env(FAULT_OUT)] eq ".odb"} {
  write_db $::env(FAULT_OUT)
} else {
  write_def $::env(FAULT_OUT)
}
