# ============================================================================
# spare_clock.tcl  Ungated clock for the spare flops beside a unit
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_detail

set block [ord::get_db_block]
set unit  $::env(SPARE_CLOCK_UNIT)
set count 2

# The unit's registers sit behind its clock gates, so a register added
# there later by a metal change takes its clock from the spare flops' leaf
# instead, which the tree builder makes from the ungated clock.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the unit's registers
set sum_x 0
set sum_y 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $unit.* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
}
if {!$registers} {
  error "spare_clock: no registers in $unit"
}
set unit_x [expr {$sum_x / $registers}]
set unit_y [expr {$sum_y / $registers}]

# Spare flops nearest that centre
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_r\d+c\d+_flop_\d+$} [$inst getName]]} {
    lassign [centre $inst] x y
    lappend flops [list [expr {abs($x - $unit_x) + abs($y - $unit_y)}] $inst]
  }
}
if {[llength $flops] < $count} {
  error "spare_clock: [llength $flops] spare flops, $count needed"
}

set clock_net [[$block findBTerm clk] getNet]
foreach entry [lrange [lsort -integer -index 0 $flops] 0 [expr {$count - 1}]] {
  lassign $entry distance inst
  set clock_pin [$inst findITerm CLK]
  set low [$clock_pin getNet]
  $low setDoNotTouch 0
  $clock_pin disconnect
  $low setDoNotTouch 1
  $clock_pin connect $clock_net
  puts [format "spare_clock: %s on clk, %.1f um from the centre of %d %s registers" \
    [$inst getName] [ord::dbu_to_microns $distance] $registers $unit]
}

write_stage 6_detail
