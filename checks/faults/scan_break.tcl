# ============================================================================
# scan_break.tcl  Fault: one scan input moved to a functional net
# ============================================================================

# FAULT_IN names the database, FAULT_ORDER the traced cells of its chains
# and FAULT_CHAIN the chain to break. FAULT_OUT receives the damaged copy.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)

set file [open $::env(FAULT_ORDER)]
set cells {}
set inside 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+):} $line -> number]} {
    set inside [expr {$number == $chain}]
  } elseif {$inside && [string trim $line] ne ""} {
    lappend cells [string trim $line]
  }
}
close $file

# From the middle of the chain on, the first flop whose data input comes
# from logic takes that net as its scan input. A net from a buffer or an
# inverter could lead to a neighbour on the chain and leave a chain that
# still shifts.
set flop ""
foreach name [lrange $cells [expr {[llength $cells] / 2}] end] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  foreach term [$data getITerms] {
    if {[$term isOutputSignal]
        && ![regexp {^(BUFx|HB\d|CKBUF|INVx|CKINV|SDF|DLL)} [[[$term getInst] getMaster] getName]]} {
      set flop $inst
    }
  }
  if {$flop ne ""} {
    break
  }
}
if {$flop eq ""} {
  error "fault: no flop on chain $chain whose data input comes from logic"
}

set scan_input [$flop findITerm SI]
set old [[$scan_input getNet] getName]
$scan_input disconnect
$scan_input connect $data
puts [string map {\\ {}} "fault: [$flop getName] on chain $chain reads its scan input from [$data getName], not $old"]

write_db $::env(FAULT_OUT)
