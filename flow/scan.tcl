# ============================================================================
# scan.tcl  Swap of every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_power

# Each DFFHQNxN becomes SDFHxN (DFFLQNxN SDFLxN) of the same threshold and
# name, with SE on scan_en. SI reads the flop's own QN until the chains are stitched after
# placement, so that no input floats and a shift holds the value.
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no twin for [$inst getName]"
  }
  set name [$inst getName]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $block scan_output_$swapped]
  }
  set scan [odb::dbInst_create $block $twin scan_swap_$swapped]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Any flop left without a twin would drop out of the chains
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
puts "scan: $swapped flops swapped"

write_stage 4_scan
