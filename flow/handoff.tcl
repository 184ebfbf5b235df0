# ============================================================================
# handoff.tcl  Abstract, netlist and timing views for integration
# ============================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
file mkdir $out_dir

read_db $flow_dir/11_eco.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Written once, from the session of the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ecf_tile.lef
  write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_R] \
    [lmap flavour $::env(VT_FLAVOURS) { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]] \
    $out_dir/ecf_tile.v
  file copy -force $flow_dir/11_eco.spef $out_dir/ecf_tile.spef
  # A grade whose period and budgets the flow sets sends them ahead of the
  # constraints, so that the chip reads the grade's values without the
  # flow's environment.
  set grade {}
  foreach name {CLK_PERIOD_PS JET_BUDGET_PS PASS_IN_BUDGET_PS PASS_OUT_BUDGET_PS RESULT_BUDGET_PS} {
    if {[info exists ::env($name)]} {
      lappend grade "set $name $::env($name)"
    }
  }
  if {$grade eq {}} {
    file copy -force $::env(FUNC_SDC) $out_dir/ecf_tile_func.sdc
  } else {
    set channel [open $::env(FUNC_SDC)]
    set constraints [read $channel]
    close $channel
    set channel [open $out_dir/ecf_tile_func.sdc w]
    puts $channel "# Period and port budgets of this speed grade, in ps, read by the constraints below"
    puts $channel [join $grade \n]
    puts $channel ""
    puts -nonewline $channel $constraints
    close $channel
  }
  file copy -force $::env(SHIFT_SDC) $out_dir/ecf_tile_shift.sdc
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner is loaded a session. With both loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
set suffix [dict get {slow SS fast FF} $corner]
foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The view is written without the ports' driving cell, which would
# otherwise add the clock port's buffer to every arc.
set channel [open $::env(FUNC_SDC)]
set constraints [read $channel]
close $channel
set channel [open $out_dir/handoff_$corner.sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $constraints ""]
close $channel

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $out_dir/handoff_$corner.sdc
read_spef $flow_dir/11_eco.spef

write_timing_model -library_name ecf_tile_$corner $out_dir/ecf_tile_$corner.lib
file delete $out_dir/handoff_$corner.sdc
puts "handoff: $corner view written"

# ----------------------------------------------------------------------------
# Clock arrivals of one corner
# ----------------------------------------------------------------------------

# Arrivals count from an ideal edge at the clock pin, as in the timing view,
# midway between the early and the late edge. Registers are the rising-edge
# sinks of the tree, without macros and clock gates, as sign-off counts them.
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set inputs [get_ports -filter "direction == input" \
  {jet_in* pass_in* result_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_property $pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  lappend port_registers [get_full_name [get_property $pin instance]]
}
set port_registers [lsort -unique $port_registers]

set report [open $out_dir/ecf_tile_${corner}_clocks.txt w]
puts $report "Clock arrival from an ideal edge at the pin, $corner corner ($suffix), ps"
puts $report ""
puts $report [format "%-8s %-16s %6s %8s %8s %8s %12s" clock sinks count first mean last "port worst"]
foreach clock {clk reg_clk} {
  set registers [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set time [arrival $pin $clock]
    if {$time ne ""} {
      dict set registers [get_full_name $cell] $time
    }
  }
  lassign [spread [dict values $registers]] count first mean last
  set worst 0.0
  foreach name $port_registers {
    if {[dict exists $registers $name]} {
      set offset [expr {[dict get $registers $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  puts $report [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %+12.1f" $clock registers $count $first $mean $last $worst]

  set macro_times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock == 1"] {
        set time [arrival $pin $clock]
        if {$time ne ""} {
          lappend macro_times $time
        }
      }
    }
  }
  if {[llength $macro_times]} {
    lassign [spread $macro_times] count first mean last
    puts $report [format "%-8s %-16s %6d %8.1f %8.1f %8.1f" $clock "macro clock pins" $count $first $mean $last]
  }
}
close $report
puts "handoff: $corner clock arrivals written"
