# ============================================================================
# spare_patch.tcl  Connection of spare cells for a metal change
# ============================================================================

# The patch names registers, ports, pins and earlier gates, by their names
# in the database. Every new gate goes on the free spare of its kind nearest
# to the pins that it joins, and every signal that it reads is taken from
# the copy of that signal nearest to it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set taken {}
set gates [dict create]

# Pins that the router found no access to in an earlier try, one a line;
# a spare with such a pin is passed over
set skipped {}
if {[info exists ::env(ECO_SKIP)] && [file exists $::env(ECO_SKIP)]} {
  set channel [open $::env(ECO_SKIP)]
  set skipped [split [string trim [read $channel]] "\n"]
  close $channel
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare patch: no cell $name"
  }
  return $inst
}

proc find_pin {path} {
  if {![regexp {^(.*)/([^/]+)$} $path -> name pin]} {
    error "spare patch: $path names no pin"
  }
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "spare patch: $name has no pin $pin"
  }
  return $term
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "spare patch: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc spare {inst} {
  string match spare_* [$inst getName]
}

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

# Copies of a register's state behind its QN, or of a port's signal.
# Buffers keep the polarity and inverters turn it. Each entry is a net and
# its polarity (1 for the state).
proc copies {name} {
  set port [$::block findBTerm $name]
  if {$port ne "NULL"} {
    set start [list [$port getNet] 1]
  } else {
    set start [list [[[find_inst $name] findITerm QN] getNet] 0]
  }
  set found [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [spare [$term getInst]]} {
        continue
      }
      set cell [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        set next $polarity
      } elseif {[regexp {^INV} $cell]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [[output_of [$term getInst]] getNet]
      if {$out ne "NULL"} {
        lappend found [list $out $next]
        lappend queue [list $out $next]
      }
    }
  }
  return $found
}

# The copy of the given polarity with a pin nearest to a place
proc signal_net {name polarity spot} {
  set best ""
  foreach entry [copies $name] {
    lassign $entry net sense
    if {$sense != $polarity} {
      continue
    }
    foreach term [$net getITerms] {
      set gap [distance $spot [centre [$term getInst]]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  if {$best eq ""} {
    error "spare patch: no copy of $name at polarity $polarity"
  }
  lindex $best 0
}

# Where a source lies before its net is chosen
proc source_spot {source} {
  lassign $source kind name
  switch $kind {
    state - inverse {
      if {[$::block findBTerm $name] ne "NULL"} {
        set net [lindex [lindex [copies $name] end] 0]
        return [centre [[driver_of $net] getInst]]
      }
      return [centre [find_inst $name]]
    }
    gate {
      return [centre [lindex [dict get $::gates $name] 0]]
    }
    net {
      return [centre [[driver_of [[find_pin $name] getNet]] getInst]]
    }
  }
  error "spare patch: unknown source $source"
}

proc source_net {source spot} {
  lassign $source kind name
  switch $kind {
    state   { return [signal_net $name 1 $spot] }
    inverse { return [signal_net $name 0 $spot] }
    gate    { return [lindex [dict get $::gates $name] 1] }
    net     { return [[find_pin $name] getNet] }
  }
  error "spare patch: unknown source $source"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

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

proc nearest_spare {kind spots} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]] || ![free_spare $inst] ||
        [lsearch -glob $::skipped "[$inst getName]/*"] >= 0} {
      continue
    }
    set wire 0.0
    foreach spot $spots {
      set wire [expr {$wire + [distance [centre $inst] $spot]}]
    }
    if {$best eq "" || $wire < [lindex $best 1]} {
      set best [list $inst $wire]
    }
  }
  if {$best eq ""} {
    error "spare patch: no free spare of kind $kind"
  }
  return $best
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
      $term disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# eco_gate NAME KIND {PIN SOURCE ...} {LOAD ...}
# A source is {state NAME} or {inverse NAME} of a register or port,
# {gate NAME}, {net CELL/PIN}, or low for the spare's own tie. The gate
# drives the loads in place of their nets.
proc eco_gate {name kind inputs {loads {}} {load_weight 4}} {
  set spots {}
  foreach {pin source} $inputs {
    if {$source ne "low"} {
      lappend spots [source_spot $source]
    }
  }
  # A load counts four times unless told otherwise, since the gate's output
  # usually ends a path that was timed without it
  set load_terms {}
  foreach path $loads {
    set term [find_pin $path]
    lappend load_terms $term
    lappend spots {*}[lrepeat $load_weight [centre [$term getInst]]]
  }
  lassign [nearest_spare $kind $spots] cell wire
  set spot [centre $cell]

  set nets {}
  set low [$::block findNet [regsub {_[a-z0-9]+_[0-9]+$} [$cell getName] {_low}]]
  foreach {pin source} $inputs {
    lappend nets $pin [expr {$source eq "low" ? $low : [source_net $source $spot]}]
  }
  release $cell
  foreach {pin net} $nets {
    [$cell findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block eco_$name]
  [output_of $cell] connect $net
  set farthest 0.0
  foreach term $load_terms {
    $term disconnect
    $term connect $net
    set farthest [expr {max($farthest, [distance $spot [centre [$term getInst]]])}]
  }
  dict set ::gates $name [list $cell $net]
  lappend ::taken [list $name [$cell getName] $kind [[$cell getMaster] getName] $farthest $wire $loads]
  puts [format "spare patch: %s takes %s, %.1f um from its farthest load, %.1f um to its pins" \
    $name [$cell getName] $farthest $wire]
}

# A flop is taken before the gates that read it, near the given registers.
# eco_connect joins its D, eco_clock its clock and eco_stitch its scan pins.
proc eco_flop {name near} {
  set spots {}
  foreach register $near {
    lappend spots [centre [find_inst $register]]
  }
  lassign [nearest_spare flop $spots] cell wire
  release $cell
  set net [odb::dbNet_create $::block eco_$name]
  [output_of $cell] connect $net
  dict set ::gates $name [list $cell $net]
  lappend ::taken [list $name [$cell getName] flop [[$cell getMaster] getName] 0.0 $wire {}]
  puts [format "spare patch: %s takes %s, %.1f um to the registers beside it" $name [$cell getName] $wire]
}

proc eco_connect {name pin source} {
  set cell [lindex [dict get $::gates $name] 0]
  [$cell findITerm $pin] connect [source_net $source [centre $cell]]
}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# A buffer's wire to one load longer than 120 um is cut by spare buffers
# near the points that split it evenly, each span under 120 um, since a
# BUFx2 over 160 um of M2 to M4 breaks the slew limit at SS
proc eco_span {name driver path} {
  set load [find_pin $path]
  set from [centre $driver]
  set to [centre [$load getInst]]
  set count [expr {int(ceil([distance $from $to] / 120.0)) - 1}]
  set net [$load getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $index / ($count + 1)}] \
                    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $index / ($count + 1)}]]
    lassign [nearest_spare buf [list $point]] repeater wire
    release $repeater
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $::block eco_${name}_span_$index]
    [output_of $repeater] connect $net
    lappend ::taken [list ${name}_span_$index [$repeater getName] buf [[$repeater getMaster] getName] 0.0 $wire {}]
    puts [format "spare patch: %s_span_%d takes %s" $name $index [$repeater getName]]
  }
  if {$count > 0} {
    $load disconnect
    $load connect $net
  }
}

# The port that a clock net comes from through buffers and inverters, and
# through clock gates too where gates are allowed
proc clock_source {net gates} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $cell
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# The flop's clock joins the nearest leaf net that clocks registers of the
# given cells, and only one that no clock gate lies behind
set clock_net {}
proc eco_clock {name pattern port} {
  set cell [lindex [dict get $::gates $name] 0]
  set spot [centre $cell]
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set gap [distance $spot [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list [[$inst findITerm CLK] getNet] $gap]
    }
  }
  lassign $best net gap
  set source [clock_source $net 0]
  if {$source ne $port} {
    error "spare patch: clock net [$net getName] comes from $source, not from $port through buffers alone"
  }
  [$cell findITerm CLK] connect $net
  set ::clock_net [list [$net getName] $gap]
  puts [format "spare patch: %s clock joins %s, a leaf of %s without a gate, %.1f um from its nearest register" \
    $name [$net getName] $port $gap]
}

# Each scan chain, traced back from its output, where every net has one
# driver: its flops, each with the net on its SI and the scan flop ahead of
# it, past buffers, inverters and hold cells. A lockup latch starts a new
# run, so the flop after it has none ahead.
proc scan_chains {} {
  set chains {}
  foreach port [$::block getBTerms] {
    if {![string match scan_out* [$port getName]]} {
      continue
    }
    set links {}
    set net [$port getNet]
    set flop ""
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell]} {
        if {$flop ne ""} {
          lappend links [list [[$flop findITerm SI] getNet] [$flop findITerm SI] $inst]
        }
        set flop $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match scan_lockup_* [$inst getName]]} {
        if {$flop ne ""} {
          lappend links [list [[$flop findITerm SI] getNet] [$flop findITerm SI] ""]
        }
        set flop ""
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$flop ne ""} {
      lappend links [list [[$flop findITerm SI] getNet] [$flop findITerm SI] ""]
    }
    lappend chains [list [regsub {scan_out} [$port getName] {scan_in}] $links]
  }
  return $chains
}

# The flop joins one of the shortest chains, so that the chains stay within
# one flop of each other, at its link nearest to the flop between two scan
# flops of the core clock. It never goes beside a synchronizer's stage, which
# may drive nothing but the next stage. Its QN drives the next flop's SI.
set chain_note {}
proc eco_stitch {name enable} {
  set cell [lindex [dict get $::gates $name] 0]
  set spot [centre $cell]
  set chains [scan_chains]
  set lengths [lmap chain $chains {llength [lindex $chain 1]}]
  set shortest [tcl::mathfunc::min {*}$lengths]

  set best ""
  foreach chain $chains {
    lassign $chain port links
    if {[llength $links] != $shortest} {
      continue
    }
    foreach link $links {
      lassign $link net term previous
      if {$previous eq "" || ![string match SDF* [[$previous getMaster] getName]]} {
        continue
      }
      if {[string match *stage?_q* [$previous getName]] || [string match *stage?_q* [[$term getInst] getName]]} {
        continue
      }
      if {[clock_source [[[$term getInst] findITerm CLK] getNet] 1] ne "clk" ||
          [clock_source [[$previous findITerm CLK] getNet] 1] ne "clk"} {
        continue
      }
      set gap [distance $spot [centre [$term getInst]]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $term $gap $port [llength $links]]
      }
    }
  }
  if {$best eq ""} {
    error "spare patch: no link of a shortest chain to stitch into"
  }
  lassign $best net term gap port count

  # The flop ahead in the chain drives its own logic as well, so where the
  # spare lies far from it, a spare buffer beside it takes the long wire
  set previous [[driver_of $net] getInst]
  if {[distance $spot [centre $previous]] > 20.0} {
    lassign [nearest_spare buf [list [centre $previous]]] feed wire
    release $feed
    [$feed findITerm A] connect $net
    set net [odb::dbNet_create $::block eco_${name}_scan_feed]
    [output_of $feed] connect $net
    lappend ::taken [list ${name}_feed [$feed getName] buf [[$feed getMaster] getName] 0.0 $wire {}]
    puts [format "spare patch: %s_feed takes %s beside %s" $name [$feed getName] [$previous getName]]
  }
  [$cell findITerm SI] connect $net
  if {[info exists feed]} {
    eco_span ${name}_feed $feed "[$cell getName]/SI"
  }
  $term disconnect
  $term connect [[output_of $cell] getNet]
  [$cell findITerm SE] connect [source_net $enable $spot]
  set ::chain_note [list $port [expr {$count + 1}] $lengths]
  set ::stitched_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
  puts [format "spare patch: %s joins %s ahead of %s, %.1f um away (chains of %s flops before)" \
    $name $port [[$term getInst] getName] $gap [join $lengths /]]
}
