# ============================================================================
# scan_pad.tcl  Fault: a delay cell on scan_in[0] of a routed layout
# ============================================================================

# FAULT_IN names a folder with a final database and its parasitics
# (11_eco.odb, 11_eco.spef), FAULT_OUT another that gets the damaged copy.
# The driver of the first chain register's scan input takes the slowest
# hold cell, as a shift-mode repair might give it, and keeps its pins and
# wires. The functional setup check after the ECO must then fail.
set in  $::env(FAULT_IN)
set out $::env(FAULT_OUT)
read_db $in/11_eco.odb
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[0\]"] getNet]
set driver ""
foreach term [$net getITerms] {
  if {[$term getIoType] eq "INPUT" && [[[$term getInst] getMaster] getType] eq "CORE"} {
    set driver [$term getInst]
  }
}
if {$driver eq ""} {
  error "fault: no cell reads scan_in\[0\]"
}
set was [[$driver getMaster] getName]
if {![$driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]]} {
  error "fault: [$driver getName] ($was) takes no HB4xp67"
}
puts "fault: [$driver getName] $was swapped to HB4xp67_ASAP7_75t_R"

file mkdir $out
write_db $out/11_eco.odb
file copy -force $in/11_eco.spef $out/11_eco.spef
