# ============================================================================
# spare_survey.tcl  Spare ties, spare flops, clock leaf and error gate
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set stage $::env(SURVEY_STAGE)
read_stage $stage 1

# Before routing there is no SPEF, and the wires are estimated from placement
set parasitics [expr {[info exists ::env(SURVEY_PARASITICS)] ? $::env(SURVEY_PARASITICS) : "extracted"}]
switch $parasitics {
  extracted {
    read_spef $::flow_dir/$stage.spef
    set wires routed
  }
  placement {
    estimate_parasitics -placement
    set wires placed
    puts "NOTE  $stage read with parasitics estimated from placement (SURVEY_PARASITICS=placement), not extracted"
  }
  default {
    puts "FAIL  SURVEY_PARASITICS is extracted or placement, not $parasitics"
    exit 1
  }
}

set block [ord::get_db_block]
set failed 0

proc um {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc need {object what} {
  if {$object eq "NULL" || $object eq ""} {
    puts "FAIL  $what not found"
    exit 1
  }
  return $object
}

# ----------------------------------------------------------------------------
# Spares and their tie nets
# ----------------------------------------------------------------------------

set plan {
  inv INVx2 buf BUFx2 delay HB1xp67 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2
  or2 OR2x2 nand3 NAND3x1 nor3 NOR3x1 and3 AND3x1 or3 OR3x1 xor2 XOR2x1
  aoi21 AOI21x1 oai21 OAI21x1 flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}

set sinks {}
set other_master {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_r\d+c\d+_([a-z0-9]+?)(?:_\d+)?$} $name -> kind]} {
    continue
  }
  lappend spares $inst
  set master [[$inst getMaster] getName]
  if {![string match "[dict get $plan $kind]_ASAP7_75t_R" $master]} {
    lappend other_master "$name ($master)"
  }
}
foreach net [$block getNets] {
  if {[string match spare_r*_low [$net getName]]} {
    lappend sinks [expr {[llength [$net getITerms]] - 1}]
  }
}
if {![llength $sinks]} {
  need "" "tie nets spare_r*_low"
}
puts [format "NOTE  %d spare cells, %d tie nets of %d to %d sinks" [llength $spares] [llength $sinks] \
  [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
puts [format "NOTE  %d spares of another cell than the plan's%s" [llength $other_master] \
  [expr {[llength $other_master] ? ": [lrange $other_master 0 4]" : ""}]]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

set clocked 0
set chained 0
set flops 0
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$net eq "NULL"} {
      continue
    }
    if {$pin eq "CLK" && ![string match spare_r*_low [$net getName]]} {
      incr clocked
    }
    if {$pin in {SI QN} && ![string match spare_r*_low [$net getName]]} {
      incr chained
    }
  }
}
puts [format "NOTE  %d spare flops, %d with a clock, %d with a scan input or output wired" $flops $clocked $chained]

# ----------------------------------------------------------------------------
# Kept clock leaf
# ----------------------------------------------------------------------------

# Kind of a cell on a clock path, from its library view
proc clock_cell_kind {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {[string match ICG* $master] || ($cell ne "" && [get_property $cell is_clock_gate])} {
    return gate
  }
  if {$cell ne "" && [get_property $cell is_buffer]} {
    return buffer
  }
  if {$cell ne "" && [get_property $cell is_inverter]} {
    return inverter
  }
  return other
}

# Follows a clock net back, driver by driver, while the drivers are buffers
# or inverters. Gives the end (port, gate, other, open or loop), the name
# of what ends it and the cells passed, each as name, master and kind.
proc trace_clock {net} {
  set cells {}
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $cells]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName] $cells]
    }
    set master [[$driver getMaster] getName]
    set kind [clock_cell_kind $master]
    lappend cells [list [$driver getName] $master $kind]
    if {$kind ni {buffer inverter}} {
      return [list $kind [$driver getName] $cells]
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [list open [$driver getName] $cells]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list loop [$net getName] $cells]
}

# A leaf beside the unit has its driver within 30 um of the centre of the
# unit's registers. That is the 24 um at which the floorplan check holds
# every register from a spare, with room for the buffer to stand among the
# leaf's other registers.
set unit [expr {[info exists ::env(SPARE_CLOCK_UNIT)] ? $::env(SPARE_CLOCK_UNIT) : ""}]
if {$unit ne ""} {
  set leaf_reach 30.0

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
    need "" "registers of $unit"
  }
  set unit_x [expr {$sum_x / $registers}]
  set unit_y [expr {$sum_y / $registers}]

  # Spare flops whose clock left the tie net
  set kept {}
  foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && ![string match spare_r*_low [$clock_net getName]]} {
      lappend kept $inst
    }
  }
  if {[llength $kept]} {
    puts [format "PASS  spare clock flops: %d of %d spare flops clocked for %s" [llength $kept] $flops $unit]
  } else {
    puts "FAIL  spare clock flops: none of $flops spare flops is clocked, though SPARE_CLOCK_UNIT is $unit"
    set failed 1
  }

  foreach inst $kept {
    set flop  [$inst getName]
    set leaf  [[$inst findITerm CLK] getNet]
    lassign [trace_clock $leaf] end end_name cells

    # Leaf and its driver
    if {[llength $cells]} {
      set driver [$block findInst [lindex $cells 0 0]]
      lassign [centre $driver] x y
      set driver_name "[$driver getName] ([[$driver getMaster] getName])"
    } elseif {$end eq "port"} {
      set box [[$block findBTerm $end_name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver_name "port $end_name"
    } else {
      puts "FAIL  spare clock reach of $flop: leaf [$leaf getName] has no driver"
      set failed 1
    }
    if {[llength $cells] || $end eq "port"} {
      set reach [um [expr {abs($x - $unit_x) + abs($y - $unit_y)}]]
      puts [format "NOTE  %s on leaf %s of %d pins, driven by %s, %.1f um from the centre of %d %s registers" \
        $flop [$leaf getName] [llength [$leaf getITerms]] $driver_name $reach $registers $unit]
      set verdict [expr {$reach <= $leaf_reach ? "PASS" : "FAIL"}]
      puts [format "%s  spare clock reach of %s: leaf driver %.1f um from the %s registers' centre, at most %.0f um" \
        $verdict $flop $reach $unit $leaf_reach]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
    }

    # Trace to the clock port
    set steps {}
    set inverters 0
    foreach cell $cells {
      lassign $cell name master kind
      lappend steps "$name $master"
      if {$kind eq "inverter"} {
        incr inverters
      }
    }
    if {$end eq "port"} {
      lappend steps "port $end_name"
    }
    puts "NOTE  trace of [$leaf getName]: [join $steps {, }]"
    switch $end {
      port {
        if {$end_name ne "clk"} {
          set problem "reaches port $end_name, not clk"
        } elseif {$inverters % 2} {
          set problem "reaches the clk port inverted, through $inverters inverters"
        } else {
          set problem ""
        }
      }
      gate {
        set problem "meets clock gate $end_name ([lindex $cells end 1]) before the clk port"
      }
      other {
        set problem "meets $end_name ([lindex $cells end 1]), neither buffer nor inverter"
      }
      open {
        set problem "ends undriven at $end_name"
      }
      default {
        set problem "does not reach a port within 64 cells"
      }
    }
    if {$problem eq ""} {
      puts [format "PASS  spare clock trace of %s: %s reaches the clk port through %d buffers and %d inverters" \
        $flop [$leaf getName] [expr {[llength $cells] - $inverters}] $inverters]
    } else {
      puts "FAIL  spare clock trace of $flop: [$leaf getName] $problem"
      set failed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Error gate on d2_pass
# ----------------------------------------------------------------------------

# The change puts an AND of d2_pass and the complement of stage_error[4]
# before out_result[3]. The complement is the QN of stage_error[4].
set capture [need [$block findInst {u_ratio.out_result[3]$_DFF_P_}] "register u_ratio.out_result[3]"]
set error   [need [$block findInst {u_ratio.stage_error[4]$_DFF_P_}] "register u_ratio.stage_error[4]"]
set direct  [need [$block findInst {u_ratio.out_result[0]$_DFF_P_}] "register u_ratio.out_result[0]"]
set capture_d [need [$capture findITerm D] "pin D of out_result[3]"]
set pass_net  [need [$capture_d getNet] "net of out_result[3] D"]
set error_qn  [need [[$error findITerm QN] getNet] "net of stage_error[4] QN"]

set pass_driver ""
foreach term [$pass_net getITerms] {
  if {[$term isOutputSignal]} {
    set pass_driver [$term getInst]
  }
}
need $pass_driver "driver of d2_pass"

# Release 2.0's RTL gates d2_pass with stage_error[4] itself, so a spare AND
# there would only repeat the gate. The trial is left out once the netlist
# is seen to hold it, and fails where it does not.
if {[info exists ::env(SURVEY_ERROR_GATE)] && $::env(SURVEY_ERROR_GATE) eq "rtl"} {
  set found 0
  set seen [dict create]
  set frontier [list $pass_driver]
  for {set depth 1} {$depth <= 6 && !$found && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          set cell [$source getInst]
          if {![$source isOutputSignal] || [dict exists $seen [$cell getName]]} {
            continue
          }
          dict set seen [$cell getName] 1
          if {$cell eq $error} {
            set found $depth
          } elseif {![[$cell getMaster] isSequential]} {
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  if {!$found} {
    puts "FAIL  error gate on d2_pass: SURVEY_ERROR_GATE=rtl, but stage_error\[4\] does not reach out_result\[3\] D within 6 levels of logic"
    exit 1
  }
  puts "NOTE  error gate on d2_pass not tried: the RTL of this revision gates d2_pass with stage_error\[4\] (read $found [expr {$found == 1 ? "cell" : "cells"}] before out_result\[3\] D), so a spare AND would repeat it"
  exit $failed
}

# A spare that a metal change already took is passed over, so that on such
# a layout the trial measures the next fix
set best ""
set best_cost 0
foreach inst $spares {
  if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R" || [spare_taken $inst]} {
    continue
  }
  set cost [expr {[distance $inst $capture] + [distance $inst $pass_driver] + [distance $inst $error]}]
  if {$best eq "" || $cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}
need $best "free spare AND2"
puts [format "NOTE  nearest spare and2 %s: %.1f um from out_result[3], %.1f from the d2_pass driver %s, %.1f from stage_error[4]" \
  [$best getName] [um [distance $best $capture]] [um [distance $best $pass_driver]] [$pass_driver getName] \
  [um [distance $best $error]]]

proc slack {pin_name kind scene} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -scene $scene] 0]
  if {$path eq ""} {
    puts "FAIL  no $kind path to $pin_name"
    exit 1
  }
  expr {[get_property $path slack] * 1.0}
}

set pin_d2    {u_ratio.out_result\[3\]$_DFF_P_/D}
set pin_error {u_ratio.out_result\[0\]$_DFF_P_/D}
puts [format "NOTE  $wires: out_result[3] setup SS %.1f ps, hold FF %.1f ps; out_result[0] hold FF %.1f ps" \
  [slack $pin_d2 max slow] [slack $pin_d2 min fast] [slack $pin_error min fast]]

# Both sides of the edit are timed with placement parasitics, so that the
# difference is the gate and its two new wires, not the extraction.
estimate_parasitics -placement
set before_setup [slack $pin_d2 max slow]
set before_hold  [slack $pin_d2 min fast]

# A fix frees the spare from the hold that keeps repair off it
$best setDoNotTouch 0
[[$best findITerm A] getNet] setDoNotTouch 0
foreach term [$best getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
  }
}
$capture_d disconnect
[$best findITerm A] connect $pass_net
[$best findITerm B] connect $error_qn
set gated [odb::dbNet_create $block survey_d2_pass_gated]
[$best findITerm Y] connect $gated
$capture_d connect $gated
estimate_parasitics -placement

set after_setup [slack $pin_d2 max slow]
set after_hold  [slack $pin_d2 min fast]
puts [format "NOTE  estimated: out_result[3] setup SS %.1f ps before the edit, %.1f after; hold FF %.1f before, %.1f after" \
  $before_setup $after_setup $before_hold $after_hold]
report_checks -to [get_pins $pin_d2] -path_delay max -scene slow -digits 1 -fields {cap slew}

set verdict [expr {$after_setup >= 0 && $after_hold >= 0}]
puts "[expr {$verdict ? "PASS" : "FAIL"}]  error gate on d2_pass through [$best getName], setup and hold met with estimated wires"
exit [expr {$verdict && !$failed ? 0 : 1}]
