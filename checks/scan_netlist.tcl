# ============================================================================
# scan_netlist.tcl  Netlist and traced chains for the shift simulation
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# SCAN_DB names the database, SCAN_NETLIST the netlist to write, and
# SCAN_CHAINS and SCAN_ORDER the chain table and the cells of each chain.
source [file join [file dirname [info script]] spare_cells.tcl]
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The kit models only its RVT cells. The other flavours have the same
# functions, so the simulation copy names the RVT twin of every cell.
write_verilog $::env(SCAN_NETLIST).flavours
set file [open $::env(SCAN_NETLIST).flavours]
set text [read $file]
close $file
set file [open $::env(SCAN_NETLIST) w]
puts -nonewline $file [regsub -all {_ASAP7_75t_(L|SL) } $text {_ASAP7_75t_R }]
close $file
file delete $::env(SCAN_NETLIST).flavours

proc shown {name} {
  string map {\\ {}} $name
}

proc counted {count one many} {
  expr {$count == 1 ? "1 $one" : "$count $many"}
}

set failed 0
proc item {ok name text} {
  if {!$ok} {
    incr ::failed
  }
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# ----------------------------------------------------------------------------
# Trace from each scan_out back to its scan_in
# ----------------------------------------------------------------------------

# Each chain is followed backwards, where every net has one driver. Scan
# flops (QN) and inverters invert, lockup latches and buffers do not, and
# any other cell breaks the chain.
proc driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list cell $term]
    }
  }
  return [list none [$net getName]]
}

set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
set visited [dict create]
set table [open $::env(SCAN_CHAINS) w]
set order [open $::env(SCAN_ORDER) w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops     0
  set latches   0
  set inverters 0
  set buffers   0
  set cells     {}
  set fault     ""
  set start     ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]

  while {$fault eq "" && $start eq ""} {
    if {$net eq "NULL"} {
      set fault "is open"
      break
    }
    lassign [driver $net] kind source
    switch $kind {
      port {
        set start $source
        continue
      }
      none {
        set fault "has no driver on $source"
        continue
      }
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$source getMTerm] getName]
    set name   [$inst getName]
    if {[dict exists $visited $name]} {
      set fault "meets [shown $name] twice"
      continue
    }
    dict set visited $name $chain
    lappend cells $name
    switch -regexp -matchvar match -- "$master $pin" {
      {^SDFHx\d+_\S+ QN$} {
        incr flops
        set input SI
      }
      {^DLLx\d+_\S+ Q$} {
        incr latches
        set input D
      }
      {^(BUFx|HB\d|CKBUF)\S+ Y$} {
        incr buffers
        set input A
      }
      {^(INVx|CKINV)\S+ Y$} {
        incr inverters
        set input A
      }
      default {
        set fault "passes $master [shown $name]/$pin"
        continue
      }
    }
    set net [[$inst findITerm $input] getNet]
  }

  if {$fault eq "" && $start ne "scan_in\[$chain\]"} {
    set fault "starts at $start"
  }
  set inverted [expr {($flops + $inverters) % 2}]
  item [expr {$fault eq ""}] "chain $chain" \
    [format "%s, %s, %s, %s%s" [counted $flops flop flops] [counted $latches "lockup latch" "lockup latches"] \
      [counted $buffers buffer buffers] [counted $inverters inverter inverters] \
      [expr {$fault eq "" ? ", inverted $inverted" : ", $fault"}]]
  puts $table "chain $chain length $flops inverted $inverted"
  puts $order "chain $chain: scan_in\[$chain\] to scan_out\[$chain\]"
  foreach name [lreverse $cells] {
    puts $order "  $name"
  }
}
close $table
close $order

# ----------------------------------------------------------------------------
# Every scan flop and lockup latch on a chain
# ----------------------------------------------------------------------------

# A free spare flop stays off the chains with its clock tied low. Once a
# fix takes it, it must be stitched like any other scan flop.
set missing {}
set registers 0
set spare_flops [dict create free 0 taken 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[llength [spare_of $inst]]} {
    if {![string match SDF* $master]} {
      continue
    }
    if {![spare_taken $inst]} {
      dict incr spare_flops free
      continue
    }
    dict incr spare_flops taken
  }
  if {[string match SDF* $master] || [string match scan_lockup_* [$inst getName]]} {
    incr registers
    if {![dict exists $visited [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
item [expr {$chain_count > 0 && ![llength $missing]}] chains \
  [format "%d chains, %d of %d scan flops and lockup latches on them, %d spare flops free and %d taken%s" \
    $chain_count [expr {$registers - [llength $missing]}] $registers \
    [dict get $spare_flops free] [dict get $spare_flops taken] \
    [expr {[llength $missing] ? ", off the chains: [join [lmap name [lrange $missing 0 2] {shown $name}] {, }]" : ""}]]

if {$failed} {
  exit 1
}
