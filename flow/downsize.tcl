# ============================================================================
# downsize.tcl  Smaller cells on paths with slack to spare
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 10_fill 1

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Each cell keeps SIZE_MARGIN ps of setup slack at SS on the extracted
# wires, which covers the spread between the flow's timing and sign-off's.
# Clock cells, registers and gates keep their size, and threshold flavours
# stay as they are here (see the flavours below).
set margin [expr {[info exists ::env(SIZE_MARGIN)] ? $::env(SIZE_MARGIN) : 20.0}]

proc cell_sizes {} {
  set sizes [dict create]
  foreach inst [$::block getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  return $sizes
}

proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  expr {$area / 1e6}
}

extract_stage 10_size_before
set setup_before [worst_slack -max -scene slow]
set hold_before  [worst_slack -min -scene fast]
set area_before  [cell_area]
puts [format "size: before, setup %.1f ps, hold %.1f ps, cell area %.1f um2" $setup_before $hold_before $area_before]

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

# Cells of the clock network, traced from the clock ports through every
# cell that is not a register
set held {}
set nets [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
set seen [dict create]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach term [[lindex $nets $index] getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    lappend held [sta::db_inst_to_sta $inst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend registers [sta::db_inst_to_sta $inst]
  }
}
set_dont_touch $held
set_dont_touch $registers
puts "size: [llength $held] clock cells and [llength $registers] registers held"

set before [cell_sizes]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap term [$net getITerms] {
    set inst [$term getInst]
    list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]]
}

remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $margin -skip_vt_swap
detailed_placement
unset_dont_touch $held
unset_dont_touch $registers

set after [cell_sizes]
set resized 0
dict for {name master} $after {
  if {[dict exists $before $name] && [dict get $before $name] ne $master} {
    incr resized
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap term [$net getITerms] {
    set inst [$term getInst]
    list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "size: $resized cells resized, $touched nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
mend_routing
filler_placement [fillers]
global_connect

# Markers left by the incremental route: only the signal nets that a marker
# names lose their wires and are routed again, with every other wire held,
# for up to three rounds
set violations [markers $reports/size_drc.rpt]
set round 0
while {$violations && $round < 3} {
  incr round
  set channel [open $reports/size_drc.rpt]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    error "size: $violations markers name no signal net"
  }
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "size: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 0 -verbose 1
  mend_routing
  filler_placement [fillers]
  global_connect
  set violations [markers $reports/size_drc.rpt]
  puts "size: round $round, [llength $names] nets routed again, $violations markers left"
}

set antenna_faults [check_antennas -report_file $reports/antenna_size.txt]
puts "size: $violations violations, $antenna_faults antenna faults"
if {$violations || $antenna_faults} {
  error "size: $violations violations and $antenna_faults antenna faults left"
}
check_placement -verbose

write_stage 10_size

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# A grade's threshold stage puts SLVT cells on whole cones (SIZE_VT_SWAP),
# and the repairs of a layout without SLVT put LVT cells wherever they
# helped once. Each such cell whose worst path keeps the margin with the
# twin of the next slower flavour (SLVT to LVT in a grade, LVT to RVT
# otherwise) takes it, in place, so no wire changes and the leakage falls.
# A later swap on a shared path is checked on that path, so every path
# through a swapped cell ends within the margin.
extract_stage 10_size
set flavour_swaps 0
set swap {}
if {[info exists ::env(SIZE_VT_SWAP)]} {
  set swap {SL L}
} elseif {"SL" ni $::env(VT_FLAVOURS)} {
  set swap {L R}
}
if {[llength $swap]} {
  lassign $swap from to
  set candidates 0
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_$from" *] {
    set master [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {![llength $outputs] || [string match FILLER* $master] || [string match TAP* $master]} {
      continue
    }
    incr candidates
    replace_cell $cell [get_lib_cells */[string map [list _ASAP7_75t_$from _ASAP7_75t_$to] $master]]
    set path [lindex [find_timing_paths -through $outputs -path_delay max -scene slow] 0]
    if {$path ne "" && [get_property $path slack] < $margin} {
      replace_cell $cell [get_lib_cells */$master]
    } else {
      incr flavour_swaps
    }
  }
  puts "size: $flavour_swaps of $candidates ${from}VT cells to ${to}VT"
  write_stage 10_size
}

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

set setup_after [worst_slack -max -scene slow]
set hold_after  [worst_slack -min -scene fast]
set area_after  [cell_area]
puts [format "size: after, setup %.1f ps, hold %.1f ps, cell area %.1f um2" $setup_after $hold_after $area_after]

set summary [open $reports/size_summary.txt w]
puts $summary [format "%-14s %9s %9s %12s" stage "setup SS" "hold FF" "area um2"]
puts $summary [format "%-14s %9.1f %9.1f %12.1f" before $setup_before $hold_before $area_before]
puts $summary [format "%-14s %9.1f %9.1f %12.1f" after $setup_after $hold_after $area_after]
puts $summary "cells resized $resized, nets routed again $touched, cells to a slower flavour $flavour_swaps, margin $margin ps"
close $summary
