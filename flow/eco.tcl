# ============================================================================
# eco.tcl  Repair of the last violations on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The ECO runs once a mode: ECO_MODE names it (func, shift), ECO_SDC its
# constraints and ECO_FROM the stage that it starts from.
set mode $::env(ECO_MODE)
read_stage $::env(ECO_FROM) 1 $::env(ECO_SDC)

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
  }
  regexp -all {VIOLATED} $text
}

extract_stage 11_eco_$mode
set setup_slack [worst_slack -max -scene slow]
set hold_slack  [worst_slack -min -scene fast]
set limits      [limit_violations]
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps, %d limit violations" $mode $setup_slack $hold_slack $limits]

# With ECO_HOLD_SLOW set, a hold miss at SS starts the repair too. The
# register port's clock comes through a chain of delay cells, which scales
# otherwise than the core's tree, so a scan input into it can meet hold at FF
# and miss it at SS (runs/r25_reset_edges.rst).
set slow_hold_miss 0
if {[info exists ::env(ECO_HOLD_SLOW)]} {
  set slow_hold [worst_slack -min -scene slow]
  set slow_hold_miss [expr {$slow_hold < 0}]
  puts [format "eco: %s hold at SS %.1f ps" $mode $slow_hold]
}

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# Nets whose pins change lose their wires and are routed again. Everything
# else keeps its wiring.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# A grade may ask for a hold margin at FF (ECO_HOLD_MARGIN, ps); without it
# the ECO repairs misses only.
set hold_margin 0.0
set hold_margin_options {}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set hold_margin_options [list -hold_margin $hold_margin]
}
if {$setup_slack < 0 || $hold_slack < $hold_margin || $slow_hold_miss || $limits} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental

  repair_design {*}$repair_design_options
  repair_timing -setup
  # With ECO_KEEP_PORT_LOADS set, the cells that input ports drive keep
  # their size in shift, so that hold cells go in at the sinks and the port's
  # wire stays strongly driven. The shift round does not time the functional
  # mode, where the same port may start a crossing into reg_clk that a weak
  # driver on the long wire breaks on the sign-off parasitics (runs/r19).
  set port_loads {}
  if {$mode eq "shift" && [info exists ::env(ECO_KEEP_PORT_LOADS)]} {
    foreach port [all_inputs] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        lappend port_loads [get_cells -of_objects $pin]
      }
    }
    set_dont_touch $port_loads
  }
  set before_hold [llength [$block getInsts]]
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$hold_margin_options {*}$hold_repair_options
  set_dont_use $delay_cells
  if {[llength $port_loads]} {
    unset_dont_touch $port_loads
  }
  puts "eco: $mode [expr {[llength [$block getInsts]] - $before_hold}] hold buffers"
  detailed_placement

  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $mode $touched nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  mend_routing
  filler_placement [fillers]
  global_connect
} else {
  puts "eco: $mode nothing to repair"
}

set violations [markers $reports/eco_drc.rpt]
set antenna_faults [check_antennas -report_file $reports/antenna_eco.txt]
puts "eco: $mode $violations violations, $antenna_faults antenna faults"
if {$violations || $antenna_faults} {
  error "eco: $violations violations and $antenna_faults antenna faults left"
}
check_placement -verbose

write_stage 11_eco

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

extract_stage 11_eco
set report_stage eco_$mode
source [file join [file dirname [info script]] report.tcl]
report_clock_skew -digits 1 > $reports/eco_${mode}_clock_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/eco_${mode}_limits.txt

# Macro clock leads on the extracted wires
source [file join [file dirname [info script]] clock_leads.tcl]
