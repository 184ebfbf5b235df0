# ============================================================================
# vt_assign.tcl  SLVT on the cones of the paths that miss a setup margin
# ============================================================================

# Cells of the worst path of every endpoint that has less than VT_MARGIN ps
# of setup slack at SS, on the wires of the global routes, take their SLVT
# twin, the cells on the most paths and the worst paths first. Registers,
# clock gates and the clock tree keep their flavour. The stage runs in rounds
# until no endpoint is under the margin, no named cell is left to swap or the
# SLVT share reaches VT_SHARE percent of the logic cells. SLVT is barred from
# every other stage, so this stage alone places it, and the report names
# each cell that it swapped. A twin has the same footprint and pins, so the
# global routes stand. leakage.tcl reports the leakage before and after.
source [file join [file dirname [info script]] setup.tcl]

set from    $::env(VT_FROM)
set to      $::env(VT_TO)
set margin  $::env(VT_MARGIN)
set cap     $::env(VT_SHARE)
set rounds  12
set reports $::env(REPORT_DIR)

read_stage $from 1
estimate_parasitics -global_routing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and flavours
# ----------------------------------------------------------------------------

# Logic cells: every standard cell but taps and fill, as the SLVT check
# counts them
proc logic_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr count
    }
  }
  return $count
}

proc slvt_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The SLVT twin of a cell that may take one, or nothing
proc twin_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} {
    return ""
  }
  if {[$master isSequential] || [string match ICG* $name] || [string match TAP* $name]} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

proc setup_summary {} {
  list [worst_slack -max -scene slow] \
    [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $::margin]]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set cells [logic_cells]
set slvt_before [slvt_cells]
lassign [setup_summary] wns_before near_before
puts [format "vt: before, setup SS WNS %.1f ps, %d endpoints under %.0f ps, SLVT %d of %d cells" \
  $wns_before $near_before $margin $slvt_before $cells]

set swapped [dict create]
set log [open $reports/vt_cells.txt w]
puts $log [format "%-6s %-60s %-28s %-28s %8s %6s" round cell from to weight paths]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -sort_by_slack -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # Weight of a cell: the slack that the paths through it miss the margin by
  set weights [dict create]
  set counts [dict create]
  foreach path $paths {
    set miss [expr {$margin - [get_property $path slack]}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      dict incr counts $name
      if {[dict exists $weights $name]} {
        dict set weights $name [expr {[dict get $weights $name] + $miss}]
      } else {
        dict set weights $name $miss
      }
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $weights]
  set room [expr {int($cap / 100.0 * $cells) - [slvt_cells]}]
  # A round swaps up to a third of the named cells, the heaviest first
  set budget [expr {min($room, max(50, [dict size $weights] / 3))}]
  set done 0
  foreach {name weight} $ranked {
    if {$done >= $budget} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [twin_of $inst]
    if {$twin eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    replace_cell [sta::db_inst_to_sta $inst] $twin
    dict set swapped $name $old
    puts $log [format "%-6d %-60s %-28s %-28s %8.1f %6d" $round $name $old $twin $weight [dict get $counts $name]]
    incr done
  }
  lassign [setup_summary] wns near
  puts [format "vt: round %d, %d endpoints named, %d cells swapped, setup SS WNS %.1f ps, %d endpoints under %.0f ps" \
    $round [llength $paths] $done $wns $near $margin]
  if {$done == 0 || $room <= $done} {
    break
  }
}
close $log

set slvt_after [slvt_cells]
lassign [setup_summary] wns_after near_after
puts [format "vt: after, setup SS WNS %.1f ps, %d endpoints under %.0f ps, SLVT %d of %d cells (%.1f%%)" \
  $wns_after $near_after $margin $slvt_after $cells [expr {100.0 * $slvt_after / $cells}]]

set summary [open $reports/vt_summary.txt w]
puts $summary [format "margin %.0f ps, share cap %.0f%%, %d cells swapped" $margin $cap [dict size $swapped]]
puts $summary [format "before: setup SS WNS %.1f ps, %d endpoints under the margin, SLVT %d of %d cells (%.1f%%)" \
  $wns_before $near_before $slvt_before $cells [expr {100.0 * $slvt_before / $cells}]]
puts $summary [format "after:  setup SS WNS %.1f ps, %d endpoints under the margin, SLVT %d of %d cells (%.1f%%)" \
  $wns_after $near_after $slvt_after $cells [expr {100.0 * $slvt_after / $cells}]]
close $summary

write_stage $to

set report_stage vt
source [file join [file dirname [info script]] report.tcl]
