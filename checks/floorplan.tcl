# ============================================================================
# floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

# CHECK_DEF names the placed DEF and CHECK_NETLIST the synthesized netlist.
# The flow's own settings come from its setup, which reads the libraries.
source [file join [file dirname [info script]] .. flow setup.tcl]
set flow_settings [info globals]
source [file join [file dirname [info script]] spare_cells.tcl]

read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  ord::dbu_to_microns $value
}

set failed 0
set items  0
proc item {ok name text} {
  incr ::items
  if {!$ok} {
    incr ::failed
  }
  puts [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc first_few {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set aspect_target    1.6
set aspect_tolerance 0.1
set placed_limit     65.0
set netlist_target   [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 50.0}]
set netlist_range    [list [expr {$netlist_target - 2.0}] [expr {$netlist_target + 2.0}]]
set chain_count      8
set wanted_layers    {M1 M7}

# Pins of each edge, by port name, and their number
set edges {
  west   {pass_in*}   320
  east   {pass_out*}  320
  north  {jet_in*}    34
  south  {*}          130
}

set macro_counts {
  fakeregfile_128x64  18
  fakeram7_64x28      4
}

# Table rows: lanes west to east, then the orientation of copies 0, 1 and 2
# of every lane. The upper row is flipped about x against the lower one.
set table_rows {
  upper  {0 1 2}  {R180 MX R180}
  lower  {3 4 5}  {MY   R0  MY}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
item [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
  [format "%.3f x %.3f um, aspect %.3f, long side %s (%.1f +- %.1f, east-west)" \
    $die_width $die_height $aspect [expr {$die_width >= $die_height ? "east-west" : "north-south"}] \
    $aspect_target $aspect_tolerance]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set macros {}
set macro_area 0.0
set cell_area  0.0
# Fillers take whatever room is left after routing, so they are not counted
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

set placed [expr {100.0 * $cell_area / $free_area}]
item [expr {$placed <= $placed_limit}] "placed density" \
  [format "%.1f%% (cells and taps %.1f um2 over core less macros %.1f um2), at most %.0f%%" \
    $placed $cell_area $free_area $placed_limit]

# The base netlist's cells over the same area, as the outline was derived
if {![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)]} {
  item 0 "netlist density" "no synthesized netlist to read (CHECK_NETLIST)"
} else {
  set file [open $::env(CHECK_NETLIST)]
  set text [read $file]
  close $file
  set synthesized 0.0
  set unknown {}
  set sizes [dict create]
  foreach {line name} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
    if {![dict exists $sizes $name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        lappend unknown $name
        dict set sizes $name 0.0
      } else {
        dict set sizes $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set synthesized [expr {$synthesized + [dict get $sizes $name]}]
  }
  unset text
  set share [expr {100.0 * $synthesized / $free_area}]
  lassign $netlist_range low high
  item [expr {[llength $unknown] == 0 && $share >= $low && $share <= $high}] "netlist density" \
    [format "%.1f%% (synthesized cells %.1f um2), within %.0f to %.0f%%%s" $share $synthesized $low $high \
      [expr {[llength $unknown] ? ", masters not in the libraries: [first_few $unknown]" : ""}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
  set sides {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} { lappend sides west }
      if {[$box xMax] >= [$::die xMax]} { lappend sides east }
      if {[$box yMax] >= [$::die yMax]} { lappend sides north }
      if {[$box yMin] <= [$::die yMin]} { lappend sides south }
    }
  }
  set sides [lsort -unique $sides]
  expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}
}

set wanted [dict create]
set found  [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  foreach {edge pattern count} $edges {
    if {[string match $pattern $name]} {
      dict lappend wanted $edge $name
      break
    }
  }
  dict lappend found [edge_of $bterm] $name
}
foreach {edge pattern count} $edges {
  set names [expr {[dict exists $wanted $edge] ? [dict get $wanted $edge] : {}}]
  set there [expr {[dict exists $found $edge] ? [dict get $found $edge] : {}}]
  set stray {}
  foreach name $names {
    if {$name ni $there} {
      lappend stray $name
    }
  }
  set guests {}
  foreach name $there {
    if {$name ni $names} {
      lappend guests $name
    }
  }
  set text [format "%d pins, %d ports wanted, %d expected" [llength $there] [llength $names] $count]
  if {[llength $stray]} {
    append text ", elsewhere: [first_few $stray]"
  }
  if {[llength $guests]} {
    append text ", not of this edge: [first_few $guests]"
  }
  item [expr {[llength $there] == $count && [llength $names] == $count && ![llength $stray]}] "pins $edge" $text
}
if {[dict exists $found none]} {
  item 0 "pins off edge" [first_few [dict get $found none]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set by_master [dict create]
foreach macro $macros {
  dict lappend by_master [[$macro getMaster] getName] $macro
}
foreach {master count} $macro_counts {
  set insts [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
  set loose {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED FIRM}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend loose [string map {\\ ""} [$inst getName]]
    }
  }
  item [expr {[llength $insts] == $count && ![llength $loose]}] $master \
    [format "%d placed, %d expected, %d not fixed inside the core%s" [llength $insts] $count [llength $loose] \
      [expr {[llength $loose] ? ": [first_few $loose]" : ""}]]
}
set strangers {}
foreach master [dict keys $by_master] {
  if {![dict exists $macro_counts $master]} {
    lappend strangers $master
  }
}
if {[llength $strangers]} {
  item 0 "other macros" [first_few $strangers]
}

# Tables by row, from the lane and copy in each name
set levels [dict create]
set unnamed {}
set tables [expr {[dict exists $by_master fakeregfile_128x64] ? [dict get $by_master fakeregfile_128x64] : {}}]
foreach table $tables {
  set name [string map {\\ ""} [$table getName]]
  if {![regexp {u_lane\[(\d+)\].*gen_table\[(\d+)\]} $name -> lane copy]} {
    lappend unnamed $name
    continue
  }
  set box [$table getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] $lane $copy [$table getOrient] $name]
}
set heights [lsort -integer [dict keys $levels]]
set sizes {}
foreach height $heights {
  lappend sizes [llength [dict get $levels $height]]
}
item [expr {[llength $heights] == 2 && $sizes eq {9 9} && ![llength $unnamed]}] "table rows" \
  [format "%d rows of %s tables at y %s um%s" [llength $heights] [join $sizes /] \
    [join [lmap height $heights { format %.3f [um $height] }] /] \
    [expr {[llength $unnamed] ? ", no lane in [first_few $unnamed]" : ""}]]

# Each row holds its lanes west to east, every copy in its orientation
if {[llength $heights] == 2} {
  foreach {row lanes orientations} $table_rows height [lreverse $heights] {
    set expected {}
    foreach lane $lanes {
      foreach copy {0 1 2} orientation $orientations {
        lappend expected "$lane.$copy $orientation"
      }
    }
    set seen {}
    foreach entry [lsort -integer -index 0 [dict get $levels $height]] {
      lassign $entry x lane copy orientation
      lappend seen "$lane.$copy $orientation"
    }
    set wrong {}
    foreach have $seen want $expected {
      if {$have ne $want} {
        lappend wrong "$have stands where $want belongs"
      }
    }
    item [expr {![llength $wrong]}] "row $row" \
      [expr {[llength $wrong] ? "lane.copy [first_few $wrong]" : "lanes [join $lanes { }] west to east, copies [join $orientations { }]"}]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A macro keeps rows and cells off its own halo, or at least the flow's row
# halo.
lassign [lmap value $row_halo { ord::microns_to_dbu $value }] halo_x halo_y
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  set left $halo_x
  set bottom $halo_y
  set right $halo_x
  set top $halo_y
  set own [$macro getHalo]
  if {$own ne "NULL"} {
    set left   [expr {max($left, [$own xMin])}]
    set bottom [expr {max($bottom, [$own yMin])}]
    set right  [expr {max($right, [$own xMax])}]
    set top    [expr {max($top, [$own yMax])}]
  }
  lappend zones [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] [string map {\\ ""} [$macro getName]]]
}

proc zone_of {box} {
  foreach zone $::zones {
    lassign $zone left bottom right top name
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return $name
    }
  }
  return ""
}

set crossed {}
set sites [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [zone_of $box]
  if {$macro ne ""} {
    lappend crossed "[$row getName] at $macro"
  }
  dict lappend sites [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
item [expr {![llength $crossed]}] "keep-out rows" \
  [format "%d rows within %.2f x %.2f um of a macro%s" [llength $crossed] \
    [lindex $row_halo 0] [lindex $row_halo 1] \
    [expr {[llength $crossed] ? ": [first_few $crossed]" : ""}]]

# Global placement leaves cells between the rows, some over the macros, and
# legalization moves them onto rows. Cells are therefore judged once every
# one of them stands on a site; before that only fixed ones are.
proc on_site {inst} {
  lassign [$inst getLocation] x y
  if {![dict exists $::sites $y]} {
    return 0
  }
  foreach span [dict get $::sites $y] {
    lassign $span left right step
    if {$x >= $left && $x < $right && ($x - $left) % $step == 0} {
      return 1
    }
  }
  return 0
}

set fixed_in {}
set moving_in {}
set off_site 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set fixed [$inst isFixed]
  if {!$fixed && ![on_site $inst]} {
    incr off_site
  }
  set macro [zone_of [$inst getBBox]]
  if {$macro eq ""} {
    continue
  }
  set entry "[string map {\\ {}} [$inst getName]] at $macro"
  if {$fixed} {
    lappend fixed_in $entry
  } else {
    lappend moving_in $entry
  }
}
if {$off_site} {
  set intruders $fixed_in
  set scope [format "fixed cells, and %d placed cells not judged until legalized (%d of them within one now)" \
    $off_site [llength $moving_in]]
} else {
  set intruders [concat $fixed_in $moving_in]
  set scope "legally placed cells"
}
item [expr {![llength $intruders]}] "keep-out cells" \
  [format "%d in a keep-out of %s%s" [llength $intruders] $scope \
    [expr {[llength $intruders] ? ": [first_few $intruders]" : ""}]]

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------

# Clock gates and the chains' lockup latches are the only registers that
# need no scan twin. A free spare flop is kept off the chains, and one that a
# fix took must be on a chain like any other scan flop.
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [llength [spare_of $inst]] && ![spare_taken $inst]} {
    return spare
  }
  if {[string match SDFH* $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  return other
}

set counts [dict create flop 0 spare 0 gate 0 lockup 0 other 0]
set plain {}
set taken_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]
      || !([$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]])} {
    continue
  }
  set kind [kind_of $inst]
  dict incr counts $kind
  if {$kind eq "flop" && [llength [spare_of $inst]]} {
    incr taken_flops
  }
  if {$kind eq "other"} {
    lappend plain "[string map {\\ {}} [$inst getName]] ([$master getName])"
  }
}
item [expr {![llength $plain]}] "scan flops" \
  [format "%d SDFH flops with %s and %d free spare ones, %d lockup latches, %d clock gates, %d other registers%s" \
    [dict get $counts flop] [expr {$taken_flops == 1 ? "1 taken spare" : "$taken_flops taken spares"}] \
    [dict get $counts spare] [dict get $counts lockup] [dict get $counts gate] [llength $plain] \
    [expr {[llength $plain] ? ": [first_few $plain]" : ""}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Cells on the chain that the net feeds, and ports that it reaches, through
# the buffers that port buffering and repair put in. Timing repair also
# moves scan inputs behind inverters, which a shift does not mind.
proc chain_loads {net} {
  set cells {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set kind [kind_of $inst]
      if {($kind eq "flop" && $pin eq "SI") || ($kind eq "lockup" && $pin eq "D")} {
        lappend cells $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [string map {\\ ""} [$bterm getName]]
      }
    }
  }
  list $cells $ports
}

set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend inputs [$block findBTerm "scan_in\[$chain\]"]
}
set stitched 0
foreach input $inputs {
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lassign [chain_loads [$input getNet]] cells ports
    if {[llength $cells]} {
      incr stitched
    }
  }
}

if {"NULL" in $inputs} {
  item 0 chains "the design has no $chain_count scan_in ports"
} elseif {$stitched == 0} {
  puts [format "%-5s %-20s %s" NOTE chains "scan_in drives no chain yet, so the chains are not judged"]
} else {
  set lengths {}
  set on_chains 0
  set lockups_on 0
  set visited [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[lindex $inputs $chain] getNet]
    set flops 0
    set lockups 0
    set fault ""
    while {$fault eq ""} {
      if {$net eq "NULL"} {
        set fault "open after [expr {$flops + $lockups}] cells"
        break
      }
      lassign [chain_loads $net] cells ports
      set outputs [lsearch -all -inline $ports scan_out*]
      if {[llength $cells] > 1} {
        set fault "forks to [first_few [lmap cell $cells { string map {\\ {}} [$cell getName] }]]"
      } elseif {[llength $cells] == 1 && [llength $outputs]} {
        set fault "[first_few $outputs] taps the chain after [expr {$flops + $lockups}] cells"
      } elseif {[llength $cells] == 0} {
        if {$outputs ne [list "scan_out\[$chain\]"]} {
          set fault "ends at [expr {[llength $outputs] ? [first_few $outputs] : {no scan_out}}]"
        }
        break
      } else {
        set cell [lindex $cells 0]
        if {[dict exists $visited $cell]} {
          set fault "meets [string map {\\ {}} [$cell getName]] twice"
          break
        }
        dict set visited $cell $chain
        if {[kind_of $cell] eq "lockup"} {
          incr lockups
          set net [[$cell findITerm Q] getNet]
        } else {
          incr flops
          set net [[$cell findITerm QN] getNet]
        }
      }
    }
    item [expr {$fault eq ""}] "chain $chain" \
      [format "%d flops, %d lockup latches, scan_in\[%d\] %s" $flops $lockups $chain \
        [expr {$fault eq "" ? "to scan_out\[$chain\]" : $fault}]]
    lappend lengths $flops
    incr on_chains $flops
    incr lockups_on $lockups
  }
  set off {}
  foreach inst [$block getInsts] {
    if {[kind_of $inst] in {flop lockup} && ![dict exists $visited $inst]} {
      lappend off [string map {\\ {}} [$inst getName]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  item [expr {$longest - $shortest <= 1 && $on_chains == [dict get $counts flop]
              && $lockups_on == [dict get $counts lockup]}] chains \
    [format "%d chains of %d to %d flops, %d of %d flops and %d of %d lockup latches on them%s" \
      $chain_count $shortest $longest $on_chains [dict get $counts flop] \
      $lockups_on [dict get $counts lockup] [expr {[llength $off] ? ", off the chains: [first_few $off]" : ""}]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every cluster holds the full mix, fixed, and every register has a spare
# of each kind within spare_reach um (Manhattan, centre to centre). A spare
# that a fix took is listed, but still counts for the reach of the plan.
set spare_mix {
  inv 1 buf 1 delay 2 nand2 1 nor2 1 and2 1 or2 1 nand3 1 nor3 1 and3 1 or3 1
  xor2 1 aoi21 1 oai21 1 flop 1 tielo 1 tiehi 1
}
set spare_clusters   31
set spare_reach      24.0
set spare_reach_pass 36.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spares_by_kind [dict create]
set free_by_kind   [dict create]
set cluster_kinds  [dict create]
set loose {}
set taken {}
foreach inst [$block getInsts] {
  set spare [spare_of $inst]
  if {![llength $spare]} {
    continue
  }
  lassign $spare cluster kind
  dict lappend spares_by_kind $kind [centre $inst]
  dict incr cluster_kinds "$cluster $kind"
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  if {[spare_taken $inst]} {
    lappend taken [$inst getName]
  } else {
    dict lappend free_by_kind $kind [centre $inst]
  }
}
set clusters [lsort -unique [lmap key [dict keys $cluster_kinds] { lindex $key 0 }]]
set short {}
foreach cluster $clusters {
  dict for {kind count} $spare_mix {
    set found [expr {[dict exists $cluster_kinds "$cluster $kind"] ? [dict get $cluster_kinds "$cluster $kind"] : 0}]
    if {$found != $count} {
      lappend short "$cluster $kind $found of $count"
    }
  }
}
item [expr {[llength $clusters] == $spare_clusters && ![llength $short] && ![llength $loose]}] spares \
  [format "%d clusters of %d wanted, %d cells%s%s" [llength $clusters] $spare_clusters \
    [tcl::mathop::+ 0 {*}[lmap {kind points} $spares_by_kind { llength $points }]] \
    [expr {[llength $short] ? ", short: [first_few $short]" : ""}] \
    [expr {[llength $loose] ? ", not fixed: [first_few $loose]" : ""}]]

# The pass-through columns are narrower than a cluster, so their stage
# registers are served from the bands and the lanes' columns.
set registers [dict create core {} pass {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match spare_* [$inst getName]]} {
    dict lappend registers [expr {[string match u_pass.* [$inst getName]] ? "pass" : "core"}] [centre $inst]
  }
}

# Nearest spare of each kind for every register: the worst distance and its
# kind, the registers beyond limit with their kinds, and the kinds without
# any spare
proc reach {registers points_by_kind limit} {
  set kinds {}
  set none {}
  dict for {kind count} $::spare_mix {
    if {$kind in {tielo tiehi}} {
      continue
    }
    if {[dict exists $points_by_kind $kind]} {
      lappend kinds $kind
    } else {
      lappend none $kind
    }
  }
  set worst 0
  set worst_kind ""
  set beyond [dict create]
  set beyond_kinds {}
  foreach kind $kinds {
    set points [dict get $points_by_kind $kind]
    set index 0
    foreach register $registers {
      lassign $register rx ry
      set nearest 1000000000
      foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, abs($rx - $px) + abs($ry - $py))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_kind $kind
      }
      if {[um $nearest] > $limit} {
        dict set beyond $index 1
        lappend beyond_kinds $kind
      }
      incr index
    }
  }
  list $worst $worst_kind [dict size $beyond] [lsort -unique $beyond_kinds] $none
}

foreach {group limit} [list core $spare_reach pass $spare_reach_pass] {
  set count [llength [dict get $registers $group]]
  lassign [reach [dict get $registers $group] $spares_by_kind $limit] worst worst_kind beyond beyond_kinds none
  item [expr {$count > 0 && [um $worst] <= $limit && ![llength $none]}] "spare reach $group" \
    [format "%d registers, each within %.1f um of a spare of every kind (the worst: %s), %.1f wanted%s" \
      $count [um $worst] $worst_kind $limit [expr {[llength $none] ? ", no [join $none {, }]" : ""}]]
}

# The free spares' reach is what the next metal fix can count on. Registers
# beyond the plan's limit are only counted, because taking the one spare of a
# cluster can leave its neighbours there, and the item fails once a kind has
# no free spare left.
foreach {group limit} [list core $spare_reach pass $spare_reach_pass] {
  set count [llength [dict get $registers $group]]
  lassign [reach [dict get $registers $group] $free_by_kind $limit] worst worst_kind beyond beyond_kinds none
  item [expr {$count > 0 && ![llength $none]}] "free reach $group" \
    [format "%d registers, each within %.1f um of a free spare of every kind (the worst: %s), %d beyond %.1f%s%s" \
      $count [um $worst] $worst_kind $beyond $limit \
      [expr {$beyond ? " ([join $beyond_kinds {, }])" : ""}] \
      [expr {[llength $none] ? ", no free [join $none {, }] left" : ""}]]
}
if {[llength $taken]} {
  puts "NOTE  spares taken: [join [lsort $taken] {, }]"
}

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

# The flow may give its layers as the platform's variables, as a variable of
# its setup, or to set_routing_layers in any of its scripts. Every range that
# it gives must lie within the wanted layers.
proc layers_of {text} {
  if {[regexp {^\$(?:::)?\{?(\w+)\}?$} $text -> variable] && $variable in $::flow_settings} {
    set text [set ::$variable]
  }
  regexp -all -inline {M\d+} $text
}

set settings {}
if {[info exists ::env(MIN_ROUTING_LAYER)] || [info exists ::env(MAX_ROUTING_LAYER)]} {
  lappend settings "environment" [list [lindex [array get ::env MIN_ROUTING_LAYER] 1] \
    [lindex [array get ::env MAX_ROUTING_LAYER] 1]]
}
foreach variable $flow_settings {
  if {[regexp -nocase {(routing|signal)_layers?$} $variable] && ![array exists ::$variable]} {
    lappend settings "setup $variable" [layers_of [set ::$variable]]
  }
}
foreach script [lsort [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]]] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_routing_layers\s} $line]} {
      continue
    }
    foreach {whole option range} [regexp -all -inline {(-signal|-clock)\s+(\S+)} $line] {
      lappend settings "[file tail $script] $option" [layers_of $range]
    }
  }
  close $file
}

lassign [lmap layer $wanted_layers { string range $layer 1 end }] lowest highest
if {![llength $settings]} {
  item 0 "signal layers" "the flow sets none, where [join $wanted_layers { to }] are wanted"
}
foreach {source layers} $settings {
  set numbers [lmap layer $layers { string range $layer 1 end }]
  set within [expr {[llength $numbers] > 0}]
  foreach number $numbers {
    if {![string is integer -strict $number] || $number < $lowest || $number > $highest} {
      set within 0
    }
  }
  item $within "signal layers" \
    "[join [list [lindex $layers 0] [lindex $layers end]] { to }] from $source, within [join $wanted_layers { to }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "floorplan check: $failed of $items items failed"
exit [expr {$failed ? 1 : 0}]
