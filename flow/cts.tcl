# ============================================================================
# cts.tcl  Clock trees, macro clock taps and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_detail

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros' clock pins on a tree of their own,
# clocked far from their registers. They are taken off here and joined to
# the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock == 1"] {
    set term [sta::sta_to_db_pin $pin]
    lappend macro_clocks [list $term [$term getNet]]
    $term disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# The gates that clock macros were placed among the macros' clock pins, and
# the tree builder must leave them there.
foreach entry $macro_clocks {
  set driver [[lindex $entry 1] getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# RVT buffers only, the base flavour of the clock tree
set tree_buffers [lsort -unique [lmap cell [get_lib_cells BUFx*_ASAP7_75t_R] { get_name $cell }]]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_R \
  {*}$clock_tree_options

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival of a pin, midway between the early and the late edge
proc arrival {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  list $x $y
}

# Nets of the tree below a net, through the tree's own buffers, and the
# register clock pins that they reach. Gates end a subtree.
proc subtree {net} {
  set nets [list $net]
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[string match BUF*_ASAP7_75t_R [$master getName]]} {
        set output [[$term getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $term
      }
    }
  }
  list $nets $registers
}

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# Macro clock pins on one clock net and within 25 um of each other share a
# tap buffer beside them. The tap is fed from a net of their own register
# tree, chosen so that the macros are clocked about 60 ps before the mean of
# the tree's registers: they then have their hold against the registers that
# drive them, and the read path gains as much. A net whose driver is further
# than 15 um feeds its taps through a feed buffer beside the driver, so that
# the tree net and a weak clock gate see one small pin and no long wire.
set lead      60.0
set span      [ord::microns_to_dbu 25.0]
set tap_cell  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set feed_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set near      15.0

set clusters {}
foreach entry $macro_clocks {
  lassign $entry term root
  lassign [location $term] x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] other terms
    lassign [location [lindex $terms 0]] first_x first_y
    if {$other eq $root && abs($x - $first_x) + abs($y - $first_y) <= $span} {
      lset clusters $index 1 [concat $terms [list $term]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $root [list $term]]
  }
}

proc add_buffer {master name x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Feed buffer of a tree net, made once, or the net itself when its driver
# is near
set feeds [dict create]
proc feed_of {net distance} {
  if {$distance <= $::near} {
    return $net
  }
  if {![dict exists $::feeds $net]} {
    lassign [location [$net getFirstOutput]] x y
    set feed [add_buffer $::feed_cell clock_feed_[dict size $::feeds] $x $y]
    [$feed findITerm A] connect $net
    dict set ::feeds $net $feed
  }
  [[dict get $::feeds $net] findITerm Y] getNet
}

# A candidate's arrival at the macros is its driver's arrival, 50 ps for
# the tap, 45 ps for a feed buffer and 0.3 ps a micron of feed. After a
# first choice the tap's part is measured.
proc tap_delay {distance} {
  expr {$distance <= $::near ? 0.0 : 45.0 + 0.3 * $distance}
}

proc choose_net {candidates target delay} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time distance
    set miss [expr {abs($time + $delay + [tap_delay $distance] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $distance]
    }
  }
  lrange $best 1 2
}

set plans {}
set index 0
foreach cluster $clusters {
  lassign $cluster root terms
  lassign [subtree $root] nets registers
  set sum 0.0
  set count 0
  foreach register $registers {
    set time [arrival [sta::db_to_sta_pin $register]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no registers under the clock of [[[lindex $terms 0] getInst] getName]"
  }
  set target [expr {$sum / $count - $lead}]

  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [location $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {$sum_x / [llength $terms]}]
  set tap_y [expr {$sum_y / [llength $terms]}]
  set tap [add_buffer $tap_cell clock_tap_$index $tap_x $tap_y]
  foreach term $terms {
    $term connect [[$tap findITerm Y] getNet]
  }

  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set time [arrival [sta::db_to_sta_pin $driver]]
    if {$time ne ""} {
      lassign [location $driver] x y
      lappend candidates [list $net $time [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]]
    }
  }
  lassign [choose_net $candidates $target 50.0] net distance
  [$tap findITerm A] connect [feed_of $net $distance]
  lappend plans [list $tap $target $candidates $net $distance $registers]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set index 0
foreach plan $plans {
  lassign $plan tap target candidates net distance
  set late 0.0
  foreach term [[[$tap findITerm Y] getNet] getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      set late [expr {max($late, [arrival [sta::db_to_sta_pin $term]])}]
    }
  }
  set delay [expr {$late - [arrival [sta::db_to_sta_pin [$net getFirstOutput]]] - [tap_delay $distance]}]
  lassign [choose_net $candidates $target $delay] better better_distance
  if {$better ne $net} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect [feed_of $better $better_distance]
    lset plans $index 3 $better
  }
  incr index
}
dict for {net feed} $feeds {
  set output [[$feed findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $output
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Register-port clock against the core clock
# ----------------------------------------------------------------------------

# In scan shift both clocks come from the tester in phase and their paths
# are timed as one domain, the crossings' hold included. The register port's
# small tree reaches its registers some 200 ps before the core's, so its
# root gets a chain of buffers beside the pin until its registers' mean
# arrival is within half a buffer of the core clock's.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$sum / $count}
}

set core_mean [mean_arrival clk]
set port_mean [mean_arrival reg_clk]
set port [$block findBTerm reg_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
set chain 0
set step 0.0
while {$core_mean - $port_mean > $step / 2.0 && $chain < 20} {
  set root [$port getNet]
  set delay [add_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_delay_$chain $port_x $port_y]
  set output [[$delay findITerm Y] getNet]
  foreach term [$root getITerms] {
    $term disconnect
    $term connect $output
  }
  [$delay findITerm A] connect $root
  estimate_parasitics -placement
  set before $port_mean
  set port_mean [mean_arrival reg_clk]
  set step [expr {$port_mean - $before}]
  incr chain
}
global_connect
detailed_placement
puts [format "cts: register-port clock delayed by %d buffers, mean %.1f ps against %.1f ps" \
  $chain $port_mean $core_mean]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which is known
# only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one. Hold repair may use the
# RVT delay cells, which the weak-cell pattern bars everywhere else: one of
# them does the work of three buffers.
repair_timing -setup
set before_hold [llength [$block getInsts]]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
global_connect
check_placement -verbose
puts "cts: $hold_buffers hold buffers"

write_stage 7_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_stage cts
source [file join [file dirname [info script]] report.tcl]

# Macro clock pins against the mean of their registers
set taps [open $reports/clock_taps.txt w]
puts $taps [format "%-52s %-20s %9s %9s %6s" "macro pin" "tree net" registers arrival lead]
foreach plan $plans {
  lassign $plan tap target candidates tree_net distance registers
  set times [lmap register $registers { arrival [sta::db_to_sta_pin $register] }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach term [[[$tap findITerm Y] getNet] getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      set time [arrival [sta::db_to_sta_pin $term]]
      puts $taps [format "%-52s %-20s %9.1f %9.1f %6.1f" \
        [string map {\\ {} .u_unit.gen_table {} .u_table.u_table {} .u_ram.u_ram {}} \
          "[[$term getInst] getName]/[[$term getMTerm] getName]"] \
        [string range [$tree_net getName] 0 19] $mean $time [expr {$mean - $time}]]
    }
  }
}
close $taps

# Registers on port paths against the mean of their clock, at both corners
set inputs [get_ports -filter "direction == input" \
  {jet_in* pass_in* result_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_registers [get_property $pin instance]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  lappend port_registers [get_property $pin instance]
}
set skew [open $reports/port_skew.txt w]
puts $skew [format "%-8s %-5s %6s %9s %9s  %s" clock scene ports mean worst register]
foreach clock {clk reg_clk} {
  set clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
      if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        lappend clock_pins $pin
      }
    }
  }
  foreach scene {slow fast} {
    set times [dict create]
    foreach pin $clock_pins {
      set time [arrival $pin $scene]
      if {$time ne ""} {
        dict set times [get_full_name [get_property $pin instance]] $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach inst [lsort -unique [lmap cell $port_registers { get_full_name $cell }]] {
      if {[dict exists $times $inst]} {
        incr count
        set offset [expr {[dict get $times $inst] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $inst
        }
      }
    }
    puts $skew [format "%-8s %-5s %6d %9.1f %9.1f  %s" $clock $scene $count $mean $worst $worst_name]
  }
}
close $skew
set summary [open $reports/cts_summary.txt w]
puts $summary "hold buffers $hold_buffers"
close $summary
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt
