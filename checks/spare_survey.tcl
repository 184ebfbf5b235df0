# ============================================================================
# spare_survey.tcl  Spare ties, spare flops and the error-gate path
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set stage $::env(SURVEY_STAGE)
read_stage $stage 1
read_spef $::flow_dir/$stage.spef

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
puts [format "NOTE  routed: out_result[3] setup SS %.1f ps, hold FF %.1f ps; out_result[0] hold FF %.1f ps" \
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
exit [expr {$verdict ? 0 : 1}]
