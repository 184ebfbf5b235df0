# ============================================================================
# stitch.tcl  Scan chains stitched by placement
# ============================================================================

# Sourced by the global placement once the registers have places.

set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

# ----------------------------------------------------------------------------
# Registers in serpentine order
# ----------------------------------------------------------------------------

# Bands of 20 rows are walked east and west in turn, so that neighbours in a
# chain are neighbours on the die.
set band [ord::microns_to_dbu 5.4]
set registers {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  if {[string match spare_* [get_name $cell]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set level [expr {$y / $band}]
  set clock [get_name [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] 0]]
  lappend registers [list $level [expr {$level % 2 ? -$x : $x}] $clock $inst]
}
set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# Removes a net that nothing reads any more, with the buffers and ties that
# only fed it.
proc remove_dangling {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set feeds {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend feeds [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach feed $feeds {
    remove_dangling $feed
  }
}

# A register that samples another clock or a reset pin is a synchronizer's
# first stage, which must not end a chain.
proc first_stage {inst clock} {
  set cell [sta::db_inst_to_sta $inst]
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] in {rst_n reg_rst_n}} {
        return 1
      }
      continue
    }
    foreach source [get_property $start clocks] {
      if {[get_name $source] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# The first stage of a two-register synchronizer (stage1_q of ecf_sync and
# ecf_reset_sync), which may feed its second stage and nothing else
proc synchronizer_stage {inst clock} {
  expr {[string match *.stage1_q* [$inst getName]] && [first_stage $inst $clock]}
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

# Each chain takes the next stretch of the serpentine. Its register-port
# registers come first, then its core-clock ones behind a lockup latch that
# holds the last register-port bit for half a cycle. scan_out is timed
# against clk, so a chain that ended on a register-port register would carry
# that domain's data to a core-clock port, and a register whose data cross
# to the core by a qualified scheme (request address and data) would break
# the scheme there.
set latch [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set stretches {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {[llength $registers] / $chain_count + ($chain < [llength $registers] % $chain_count)}]
  lappend stretches [lrange $registers $first [expr {$first + $size - 1}]]
  incr first $size
}

# A stretch whose register-port registers are all synchronizer first stages
# would put one ahead of its lockup latch. It gives them to a neighbouring
# stretch whose register-port group has another register to end on, and
# takes as many of that stretch's nearest core-clock registers, so the
# chains keep their lengths.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stretch [lindex $stretches $chain]
  set ported [lsearch -all -inline -not -index 2 $stretch clk]
  if {![llength $ported]} {
    continue
  }
  set stages [lmap entry $ported {
    expr {[synchronizer_stage [lindex $entry 3] [lindex $entry 2]] ? $entry : [continue]}
  }]
  if {[llength $stages] < [llength $ported]} {
    continue
  }
  set taker -1
  foreach neighbour [list [expr {$chain + 1}] [expr {$chain - 1}]] {
    if {$neighbour < 0 || $neighbour >= $chain_count} {
      continue
    }
    set other [lindex $stretches $neighbour]
    set others [lsearch -all -inline -not -index 2 $other clk]
    set kept [lmap entry $others {
      expr {[synchronizer_stage [lindex $entry 3] [lindex $entry 2]] ? [continue] : $entry}
    }]
    if {[llength $kept] && [llength [lsearch -all -index 2 $other clk]] >= [llength $stages]} {
      set taker $neighbour
      break
    }
  }
  if {$taker < 0} {
    error "stitch: chain $chain has only synchronizer first stages of its register port, and no neighbour takes them"
  }
  set other [lindex $stretches $taker]
  set cores [lsearch -all -index 2 $other clk]
  set count [llength $stages]
  set given [expr {$taker > $chain ? [lrange $cores 0 [expr {$count - 1}]] : [lrange $cores end-[expr {$count - 1}] end]}]
  set moved [lmap index $given {lindex $other $index}]
  foreach index [lsort -integer -decreasing $given] {
    set other [lreplace $other $index $index]
  }
  set stretch [lmap entry $stretch {expr {$entry in $stages ? [continue] : $entry}}]
  lset stretches $taker [concat $stages $other]
  lset stretches $chain [expr {$taker > $chain ? [concat $stretch $moved] : [concat $moved $stretch]}]
  foreach entry $stages {
    puts "stitch: [[lindex $entry 3] getName] moved from chain $chain to chain $taker"
  }
}

set record [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stretch [lindex $stretches $chain]

  set groups [dict create]
  foreach entry $stretch {
    dict lappend groups [lindex $entry 2] [lindex $entry 3]
  }
  set order {}
  foreach clock [lsort [dict keys $groups]] {
    if {$clock ne "clk"} {
      lappend order $clock [dict get $groups $clock]
    }
  }
  if {[dict exists $groups clk]} {
    lappend order clk [dict get $groups clk]
  }

  # The last register must not be a synchronizer's first stage. It trades
  # places with its neighbour, or a lone one with the other clock's group.
  set last_clock [lindex $order end-1]
  set last_group [lindex $order end]
  if {[first_stage [lindex $last_group end] $last_clock]} {
    if {[llength $last_group] > 1} {
      lset order end [lreplace $last_group end-1 end [lindex $last_group end] [lindex $last_group end-1]]
    } else {
      set order [concat [lrange $order end-1 end] [lrange $order 0 end-2]]
    }
  }

  # Nor may a group that a lockup latch follows end on a synchronizer's
  # first stage, which would feed the latch as well. The last register of
  # the group that is no such stage takes the end.
  for {set index 1} {$index < [llength $order] - 2} {incr index 2} {
    set clock [lindex $order [expr {$index - 1}]]
    set group [lindex $order $index]
    if {![synchronizer_stage [lindex $group end] $clock]} {
      continue
    }
    set last [expr {[llength $group] - 2}]
    while {$last >= 0 && [synchronizer_stage [lindex $group $last] $clock]} {
      incr last -1
    }
    if {$last < 0} {
      error "stitch: chain $chain has only synchronizer first stages of $clock ahead of its lockup latch"
    }
    lset order $index [concat [lreplace $group $last $last] [list [lindex $group $last]]]
    puts "stitch: chain $chain, [[lindex $group end] getName] kept from the end of the $clock group"
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [$input getNet]
  set names {}
  set previous ""
  foreach {clock insts} $order {
    if {$previous ne ""} {
      set lockup [odb::dbInst_create $block $latch scan_lockup_$chain]
      $lockup setLocation {*}[$previous getLocation]
      $lockup setPlacementStatus PLACED
      attach $lockup D $net
      attach $lockup CLK [[$previous findITerm CLK] getNet]
      set net [output_net $lockup Q]
      lappend names [$lockup getName]
    }
    foreach inst $insts {
      attach $inst SI $net
      set net [output_net $inst QN]
      lappend names [$inst getName]
      set previous $inst
    }
  }

  # scan_out leaves its tie and buffer for the chain's last QN
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }

  puts $record "chain $chain: [llength $names] cells, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach name $names {
    puts $record "  [string map {\\ {}} $name]"
  }
}
close $record
puts "stitch: [llength $registers] registers on $chain_count chains"
