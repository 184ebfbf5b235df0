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

# A layout may aim the lead elsewhere (CLOCK_MACRO_LEAD, ps), where the
# routed wires take a steady few picoseconds off it.
#
# Macro clock pins on one clock net and within 25 um of each other share a
# tap buffer beside them. The tap is fed from a net of their own register
# tree, chosen so that the macros are clocked about 60 ps before the mean of
# the tree's registers: they then have their hold against the registers that
# drive them, and the read path gains as much. A net whose driver is further
# than 15 um feeds its taps through a feed buffer beside the driver, so that
# the tree net and a weak clock gate see one small pin and no long wire.
set lead      [expr {[info exists ::env(CLOCK_MACRO_LEAD)] ? $::env(CLOCK_MACRO_LEAD) : 60.0}]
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

# The latest net that is not late, with a near net before a far one. Delay
# buffers make up an early arrival, while nothing mends a late one, so a
# late net is taken only when every net is late. A feed's wire slows less
# than the cells at the fast corner, where a far net's lead shrinks, so a
# far net counts as 1 ps earlier than it is for each micron of feed.
proc choose_net {candidates target delay} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time distance
    if {$time eq ""} {
      continue
    }
    set miss [expr {$time + $delay + [tap_delay $distance] - $target}]
    set cost [expr {$miss > 0.0 ? 1000.0 + $miss : -$miss + ($distance > $::near ? $distance : 0.0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  lrange $best 1 2
}

proc candidates {nets x y} {
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set time [arrival [sta::db_to_sta_pin $driver]]
    if {$time ne ""} {
      lassign [location $driver] driver_x driver_y
      lappend candidates [list $net $time [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]]
    }
  }
  return $candidates
}

# Root of the tree above a net, through the tree's own buffers
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match BUF*_ASAP7_75t_R [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc mean_of {times} {
  set times [lsearch -all -inline -not -exact $times ""]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------------
# Gates ahead of their registers
# ----------------------------------------------------------------------------

# A clock gate whose macro pins form several clusters stands at their
# common centroid, among none of them, and reaches its outer clusters only
# through long feeds that arrive after the registers it clocks. Such a gate
# is clocked from the earliest net of the ungated tree beside it, and delay
# buffers between the gate and its register tree hold the registers at
# their arrival from the tree builder. The gate's own output then leads its
# registers by the buffers' delay and reaches every cluster in time.
proc register_mean {registers {scene slow}} {
  mean_of [lmap register $registers { arrival [sta::db_to_sta_pin $register] $scene }]
}

set gated [dict create]
foreach cluster $clusters {
  dict incr gated [lindex $cluster 0]
}
set chain_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set chain_index 0
dict for {root count} $gated {
  set driver [$root getFirstOutput]
  if {$count < 2 || $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set registers [lindex [subtree $root] 1]
  set before [register_mean $registers]

  set clock_input [$gate findITerm CLK]
  lassign [location $clock_input] gate_x gate_y
  set earliest ""
  foreach net [lindex [subtree [tree_root [$clock_input getNet]]] 0] {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    lassign [location $source] x y
    set time [arrival [sta::db_to_sta_pin $source]]
    if {$time ne "" && abs($x - $gate_x) + abs($y - $gate_y) <= $span
        && ($earliest eq "" || $time < [lindex $earliest 0])} {
      set earliest [list $time $net]
    }
  }
  if {$earliest ne ""} {
    $clock_input disconnect
    $clock_input connect [lindex $earliest 1]
  }

  set early [odb::dbNet_create $block [$gate getName]_early]
  $early setSigType CLOCK
  set output [$gate findITerm GCLK]
  $output disconnect
  $output connect $early
  set first ""
  set buffers 0
  set step 0.0
  set mean [expr {$before - 1000.0}]
  while {$before - $mean > $step / 2.0 && $buffers < 12} {
    set buffer [add_buffer $chain_cell clock_gate_delay_$chain_index $gate_x $gate_y]
    incr chain_index
    if {$first eq ""} {
      set net [[$buffer findITerm Y] getNet]
      [$buffer findITerm Y] disconnect
      odb::dbNet_destroy $net
      [$buffer findITerm Y] connect $root
    } else {
      [$first findITerm A] disconnect
      [$first findITerm A] connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $early
    set first $buffer
    incr buffers
    estimate_parasitics -placement
    set last $mean
    set mean [register_mean $registers]
    if {$buffers > 1} {
      set step [expr {$mean - $last}]
    }
  }
  puts [format "cts: %s clocked from %s, %d buffers after it, registers at %.1f ps against %.1f ps" \
    [$gate getName] [[$clock_input getNet] getName] $buffers $mean $before]
  set clusters [lmap cluster $clusters {
    if {[lindex $cluster 0] eq $root} {
      lset cluster 0 $early
    }
    set cluster
  }]
}

# Tree nets and registers of every root, taken before any tap joins them
set trees [dict create]
foreach cluster $clusters {
  set root [lindex $cluster 0]
  if {![dict exists $trees $root]} {
    dict set trees $root [subtree $root]
  }
}

set plans {}
set index 0
foreach cluster $clusters {
  lassign $cluster root terms
  lassign [dict get $trees $root] nets registers
  if {![llength $registers]} {
    error "cts: no registers under the clock of [[[lindex $terms 0] getInst] getName]"
  }
  set target [expr {[register_mean $registers] - $lead}]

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

  set candidates [candidates $nets $tap_x $tap_y]
  lassign [choose_net $candidates $target 50.0] net distance
  [$tap findITerm A] connect [feed_of $net $distance]
  lappend plans [list $tap [$tap findITerm A] $root $candidates $net $distance {}]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Mean arrival at the macro pins of a tap, and at the registers of each
# cluster's root
proc pin_mean {tap} {
  set times {}
  foreach term [[[$tap findITerm Y] getNet] getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend times [arrival [sta::db_to_sta_pin $term]]
    }
  }
  mean_of $times
}

proc register_means {{scene slow}} {
  set means [dict create]
  foreach plan $::plans {
    set root [lindex $plan 2]
    if {![dict exists $means $root]} {
      dict set means $root [register_mean [lindex [dict get $::trees $root] 1] $scene]
    }
  }
  return $means
}

# Lead of a cluster as it stands: mean arrival at its root's registers less
# the mean arrival at its macro pins
proc cluster_lead {plan} {
  lassign $plan tap input root
  estimate_parasitics -placement
  expr {[register_mean [lindex [dict get $::trees $root] 1]] - [pin_mean $tap]}
}

# The tap's part of the delay is measured on the net chosen first, and the
# choice is made again with it, until it stays.
set index 0
foreach plan $plans {
  lassign $plan tap input root candidates net distance
  for {set try 0} {$try < 3} {incr try} {
    set target [expr {[pin_mean $tap] + [cluster_lead $plan] - $lead}]
    set candidates [lmap candidate $candidates {
      lset candidate 1 [arrival [sta::db_to_sta_pin [[lindex $candidate 0] getFirstOutput]]]
    }]
    set delay [expr {[pin_mean $tap] - [arrival [sta::db_to_sta_pin [$net getFirstOutput]]] - [tap_delay $distance]}]
    lassign [choose_net $candidates $target $delay] better better_distance
    if {$better eq $net} {
      break
    }
    $input disconnect
    $input connect [feed_of $better $better_distance]
    set net $better
    set distance $better_distance
    lset plans $index 4 $net
    lset plans $index 5 $distance
    set plan [lindex $plans $index]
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

# The chosen net leaves most clusters early by up to a tree level. The
# rest is taken up by a setting of the tap: its size, and up to four delay
# buffers of one size ahead of it. Each cluster takes the setting whose
# lead lies nearest the plan, and a second pass mends the clusters that
# later settings on shared nets moved.
set settings {}
foreach size {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f} {
  lappend settings [list $size 0 ""]
}
foreach count {1 2 3 4} {
  foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    foreach tap_size {BUFx16f BUFx12f BUFx10} {
      lappend settings [list $tap_size $count $size]
    }
  }
}

set delay_index 0
proc apply_setting {index setting} {
  lassign [lindex $::plans $index] tap input root candidates net distance chain
  lassign $setting tap_size count delay_size
  if {[llength $chain]} {
    set source [[[lindex $chain 0] findITerm A] getNet]
  } else {
    set source [$input getNet]
  }
  $input disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $tap swapMaster [[ord::get_db] findMaster ${tap_size}_ASAP7_75t_R]
  lassign [[$input getInst] getLocation] x y
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set buffer [add_buffer [[ord::get_db] findMaster ${delay_size}_ASAP7_75t_R] \
      clock_tap_delay_$::delay_index $x $y]
    incr ::delay_index
    [$buffer findITerm A] connect $source
    set source [[$buffer findITerm Y] getNet]
    lappend chain $buffer
  }
  $input connect $source
  lset ::plans $index 6 $chain
}

# Settings of one count of delay buffers are tried only when the fastest
# of them is not late.
proc tune {index} {
  set best ""
  set count 0
  foreach setting [lrange $::settings 1 end] {
    if {[lindex $setting 1] > $count} {
      apply_setting $index [list BUFx16f [lindex $setting 1] BUFx16f]
      if {[cluster_lead [lindex $::plans $index]] < $::lead} {
        break
      }
      set count [lindex $setting 1]
    }
  }
  foreach setting $::settings {
    if {[lindex $setting 1] != $count} {
      continue
    }
    apply_setting $index $setting
    set miss [expr {abs([cluster_lead [lindex $::plans $index]] - $::lead)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $setting]
    }
  }
  apply_setting $index [lindex $best 1]
}

for {set index 0} {$index < [llength $plans]} {incr index} {
  tune $index
}
for {set index 0} {$index < [llength $plans]} {incr index} {
  if {abs([cluster_lead [lindex $plans $index]] - $lead) > 2.0} {
    tune $index
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set delays [tcl::mathop::+ {*}[lmap plan $plans { llength [lindex $plan 6] }]]
puts "cts: [llength $plans] macro clock taps, $delays delay buffers"

# ----------------------------------------------------------------------------
# Register-port clock against the core clock
# ----------------------------------------------------------------------------

# In scan shift both clocks come from the tester in phase and their paths
# are timed as one domain, the crossings' hold included. The register port's
# small tree reaches its registers some 200 ps before the core's, so its
# root gets a chain of buffers beside the pin until its registers' mean
# arrival is within half a buffer of the core clock's.
proc mean_arrival {clock {scene slow}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set time [arrival $pin $scene]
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
# A grade may instead aim the register port's registers CLOCK_REG_LEAD ps
# before the core clock's mean at FF, where shift holds the first register
# of a chain against a scan input that counts from that mean. The chain of
# small buffers slows less from FF to SS than the core's tree, so a lead at
# SS shrinks at FF.
set reg_lead 0.0
set reg_scene slow
if {[info exists ::env(CLOCK_REG_LEAD)]} {
  set reg_lead $::env(CLOCK_REG_LEAD)
  set reg_scene fast
  set core_mean [mean_arrival clk fast]
  set port_mean [mean_arrival reg_clk fast]
}
set chain 0
set step 0.0
while {$core_mean - $reg_lead - $port_mean > $step / 2.0 && $chain < 20} {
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
  set port_mean [mean_arrival reg_clk $reg_scene]
  set step [expr {$port_mean - $before}]
  incr chain
}
global_connect
detailed_placement
puts [format "cts: register-port clock delayed by %d buffers, mean %.1f ps against %.1f ps at %s, aimed %.1f ps before it" \
  $chain $port_mean $core_mean [dict get {slow SS fast FF} $reg_scene] $reg_lead]

# ----------------------------------------------------------------------------
# Capture groups at the mean arrival (a grade's setting)
# ----------------------------------------------------------------------------

# The ungated tree reaches its registers earlier than the lanes' and the
# pair unit's gated trees. Where a grade names register groups in
# CLOCK_LATE_GROUPS (patterns of cell names), each group whose mean arrival
# lies more than 2 ps before the mean of all core registers gets a delay
# buffer, or a chain of up to three, between each of its leaf nets and its
# clock pins. The setting of size and count whose group mean lies nearest
# the core mean, and not more than 10 ps after it, is kept. Port budgets count from that
# mean, and data from the gated trees reach such a group later in the cycle.
set late_index 0
proc late_group_mean {terms} {
  estimate_parasitics -placement
  mean_of [lmap term $terms { arrival [sta::db_to_sta_pin $term] }]
}

proc apply_late {late_plans size count} {
  foreach plan $late_plans {
    lassign $plan leaf terms chain
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  set applied {}
  foreach plan $late_plans {
    lassign $plan leaf terms chain
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [location $term] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
    set source $leaf
    set chain {}
    for {set step 0} {$step < $count} {incr step} {
      set buffer [add_buffer [[ord::get_db] findMaster ${size}_ASAP7_75t_R] clock_late_$::late_index $x $y]
      incr ::late_index
      [$buffer findITerm A] connect $source
      set source [[$buffer findITerm Y] getNet]
      lappend chain $buffer
    }
    foreach term $terms {
      $term disconnect
      $term connect $source
    }
    lappend applied [list $leaf $terms $chain]
  }
  return $applied
}

if {[info exists ::env(CLOCK_LATE_GROUPS)]} {
  foreach pattern $::env(CLOCK_LATE_GROUPS) {
    estimate_parasitics -placement
    set core_mean [mean_arrival clk]
    set terms {}
    foreach cell [get_cells $pattern] {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend terms [$inst findITerm CLK]
      }
    }
    if {![llength $terms]} {
      error "cts: no registers match the late group $pattern"
    }
    set before [late_group_mean $terms]
    if {$before >= $core_mean - 2.0} {
      puts [format "cts: late group %s at %.1f ps against %.1f ps, left" $pattern $before $core_mean]
      continue
    }
    # Leaf nets of the group, each with its pins
    set leaves [dict create]
    foreach term $terms {
      dict lappend leaves [$term getNet] $term
    }
    set late_plans {}
    dict for {leaf leaf_terms} $leaves {
      lappend late_plans [list $leaf $leaf_terms {}]
    }
    set best ""
    foreach count {1 2 3} {
      foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        set late_plans [apply_late $late_plans $size $count]
        set mean [late_group_mean $terms]
        set miss [expr {abs($core_mean - $mean)}]
        if {$mean <= $core_mean + 10.0 && ($best eq "" || $miss < [lindex $best 0])} {
          set best [list $miss $size $count]
        }
      }
    }
    if {$best eq ""} {
      set late_plans [apply_late $late_plans BUFx2 0]
      puts [format "cts: late group %s at %.1f ps against %.1f ps, every setting too late, left" $pattern $before $core_mean]
      continue
    }
    lassign $best miss size count
    set late_plans [apply_late $late_plans $size $count]
    puts [format "cts: late group %s, %d registers on %d leaf nets, %d x %s, %.1f ps to %.1f ps against %.1f ps" \
      $pattern [llength $terms] [dict size $leaves] $count $size $before [late_group_mean $terms] $core_mean]
  }
  global_connect
  detailed_placement
}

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

# Macro clock pins against the mean of their registers, with the gate that
# clocks them, and the lead at the fast corner
set means [register_means]
set fast_means [register_means fast]
set taps [open $reports/clock_taps.txt w]
puts $taps [format "%-30s %-20s %-24s %6s %9s %9s %6s %7s" \
  "macro pin" "tree net" gate delays registers arrival lead "lead FF"]
foreach plan $plans {
  lassign $plan tap input root candidates tree_net distance chain
  set clock_gate -
  if {[$root getFirstOutput] ne "NULL" && [string match ICG* [[[[$root getFirstOutput] getInst] getMaster] getName]]} {
    set clock_gate [[[$root getFirstOutput] getInst] getName]
  }
  foreach term [[[$tap findITerm Y] getNet] getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      set pin [sta::db_to_sta_pin $term]
      set time [arrival $pin]
      puts $taps [format "%-30s %-20s %-24s %6d %9.1f %9.1f %6.1f %7.1f" \
        [string map {\\ {} .u_unit.gen_table {} .u_table.u_table {} .u_ram.u_ram {}} \
          "[[$term getInst] getName]/[[$term getMTerm] getName]"] \
        [string range [$tree_net getName] 0 19] [string map {\\ {}} $clock_gate] [llength $chain] \
        [dict get $means $root] $time [expr {[dict get $means $root] - $time}] \
        [expr {[dict get $fast_means $root] - [arrival $pin fast]}]]
    }
  }
}
close $taps

# Enable checks of every clock gate, setup at the slow corner and hold at
# both
set gates [open $reports/clock_gates.txt w]
puts $gates [format "%-30s %9s %9s %9s" gate "setup SS" "hold SS" "hold FF"]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set slacks {}
  foreach {delay scene} {max slow min slow min fast} {
    set path [lindex [find_timing_paths -to $enable -path_delay $delay -scene $scene] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts $gates [format "%-30s %9s %9s %9s" [string map {\\ {}} [get_full_name $gate]] {*}$slacks]
}
close $gates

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
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match spare_* [$inst getName]]} {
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
