# ============================================================================
# metal_eco.tcl  Functional change on spare cells, in metal only
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The routed spare-cell layout (ECO_START) is read as it is. No cell is
# added, removed, moved, resized or swapped, so the patch (ECO_PATCH) may
# only connect spares that are there.
read_db $::env(ECO_START)
source $::platform/setRC.tcl
set_wire_rc -clock -layer M5
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set terms {}
    foreach term [$net getITerms] {
      lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set start_cells [cell_state]
set start_pins  [net_pins]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

proc find_pin {path} {
  if {![regexp {^(.*)/([^/]+)$} $path -> name pin]} {
    error "metal eco: $path names no pin"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal eco: $name has no pin $pin"
  }
  return $term
}

proc centre {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# A spare is free while every input sits on a tie net of its cluster and
# its output drives nothing
proc free_spare {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The gate goes onto the free spare of its kind with the shortest wire to
# every pin that it joins: the drivers of its inputs and its loads.
set taken {}
proc eco_gate {kind inputs loads} {
  set nets {}
  set pins {}
  foreach {pin path} $inputs {
    set net [[find_pin $path] getNet]
    if {$net eq "NULL"} {
      error "metal eco: $path is not connected"
    }
    lappend nets $pin $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend pins [centre $term]
      }
    }
  }
  set load_terms {}
  foreach path $loads {
    set term [find_pin $path]
    lappend load_terms $term
    lappend pins [centre $term]
  }

  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set spot [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
                   [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    set wire 0.0
    foreach pin $pins {
      set wire [expr {$wire + [distance $spot $pin]}]
    }
    if {$best eq "" || $wire < [lindex $best 1]} {
      set best [list $inst $wire $spot]
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare of kind $kind"
  }
  lassign $best spare wire spot

  # Free the spare from its ties, then connect it
  $spare setDoNotTouch 0
  foreach term [$spare getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
      $term disconnect
    }
  }
  foreach {pin net} $nets {
    [$spare findITerm $pin] connect $net
  }
  set output ""
  foreach term [$spare getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  set net [odb::dbNet_create $::block eco1_[$spare getName]]
  $output connect $net
  set farthest 0.0
  foreach term $load_terms {
    $term disconnect
    $term connect $net
    set farthest [expr {max($farthest, [distance $spot [centre $term]])}]
  }
  lappend ::taken [list [$spare getName] $kind [[$spare getMaster] getName] $farthest $wire [$net getName] $loads]
  puts [format "metal eco: %s takes %s, %.1f um from its farthest load, %.1f um of wire to its pins" \
    $kind [$spare getName] $farthest $wire]
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. The router takes the
# flow's layers, since a narrower range would route again every net that
# reaches above it; the short new wires stay low on their own.
set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend changed $name
  }
}
puts "metal eco: [llength $changed] nets changed: [join $changed {, }]"

global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
mend_routing

set violations [markers $reports/metal_eco_drc.rpt]
set antenna_faults [check_antennas -report_file $reports/antenna_metal_eco.txt]
puts "metal eco: $violations violations, $antenna_faults antenna faults"
if {$violations || $antenna_faults} {
  error "metal eco: $violations violations and $antenna_faults antenna faults left"
}

# ----------------------------------------------------------------------------
# Cells held
# ----------------------------------------------------------------------------

set end_cells [cell_state]
set moved 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    puts "metal eco: cell $name changed or went"
    incr moved
  }
}
set added [expr {[dict size $end_cells] - [dict size $start_cells] + $moved}]
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    puts "metal eco: cell $name added"
  }
}
puts "metal eco: [dict size $end_cells] cells, $moved changed or removed"
if {$moved || [dict size $end_cells] != [dict size $start_cells]} {
  error "metal eco: the change moved, resized, added or removed cells"
}
check_placement -verbose

write_stage 11_eco
extract_stage 11_eco

# ----------------------------------------------------------------------------
# Wires of other nets
# ----------------------------------------------------------------------------

# The router may move a neighbour's wire to make room. Every net whose DEF
# routing differs from the start's, the changed ones aside, is listed.
proc net_routes {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last  [string first "\nEND NETS" $text]
  set routes [dict create]
  foreach entry [lrange [split [string map {"\n    - " "\x01"} [string range $text $first $last]] "\x01"] 1 end] {
    set name [lindex [split $entry] 0]
    dict set routes $name $entry
  }
  return $routes
}
set start_routes [net_routes [file rootname $::env(ECO_START)].def]
set end_routes   [net_routes $::flow_dir/11_eco.def]
set neighbours {}
dict for {name route} $end_routes {
  set key [string map {\\ {}} $name]
  if {[lsearch -exact $changed $key] < 0 && [lsearch -exact $changed $name] < 0 &&
      (![dict exists $start_routes $name] || [dict get $start_routes $name] ne $route)} {
    lappend neighbours $name
  }
}
puts "metal eco: [llength $neighbours] other nets rerouted[expr {[llength $neighbours] ? ": [join $neighbours {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Spares taken
# ----------------------------------------------------------------------------

set report [open $reports/metal_eco.txt w]
puts $report [format "%-28s %-6s %-22s %9s %9s  %s" spare kind cell "load um" "wire um" loads]
foreach entry $taken {
  lassign $entry name kind cell farthest wire net loads
  puts $report [format "%-28s %-6s %-22s %9.1f %9.1f  %s" $name $kind $cell $farthest $wire [join $loads " "]]
}
puts $report ""
puts $report "nets changed: [join $changed { }]"
puts $report "other nets rerouted: [llength $neighbours]"
close $report
