# ============================================================================
# plain_flop.tcl  Fault: one scan flop swapped back to DFFHQN
# ============================================================================

source [file join [file dirname [info script]] open_def.tcl]

# The first scan flop of the result queue loses its scan input, as a flop
# without a twin would.
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_result.* [$inst getName]]
      && [regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "fault: no scan flop in u_result"
}

set master [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
if {$master eq "NULL"} {
  error "fault: no DFFHQNx${size}_ASAP7_75t_$flavour for [$flop getName]"
}
set name  [$flop getName]
set plain [odb::dbInst_create $block $master plain_flop]
foreach pin {CLK D QN} {
  set net [[$flop findITerm $pin] getNet]
  if {$net ne "NULL"} {
    [$plain findITerm $pin] connect $net
  }
}
$plain setLocation {*}[$flop getLocation]
$plain setPlacementStatus PLACED
odb::dbInst_destroy $flop
$plain rename $name
puts "fault: $name is now [[$plain getMaster] getName]"

write_def $::env(FAULT_OUT)
