# ============================================================================
# spare_leaf.tcl  Fault: the kept spare clock leaf behind a gate
# ============================================================================

# FAULT_IN names a flow folder and FAULT_OUT another that gets the damaged
# copy of stage FAULT_STAGE, with its SPEF where it has one. The driver of
# the first clocked spare flop's leaf takes its input from the output of
# clock gate FAULT_GATE, as a tree that hung the leaf below that gate would.
set in    $::env(FAULT_IN)
set out   $::env(FAULT_OUT)
set stage $::env(FAULT_STAGE)
read_db $in/$stage.odb
set block [ord::get_db_block]

# First spare flop off its tie net, by name
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_r\d+c\d+_flop_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![string match spare_r*_low [$net getName]]} {
    lappend kept [list [$inst getName] $inst $net]
  }
}
if {![llength $kept]} {
  error "fault: no spare flop is clocked"
}
lassign [lindex [lsort -index 0 $kept] 0] - flop leaf

set driver ""
foreach term [$leaf getITerms] {
  if {[$term isOutputSignal]} {
    set driver [$term getInst]
  }
}
if {$driver eq ""} {
  error "fault: leaf [$leaf getName] has no driving cell"
}
set input ""
foreach term [$driver getITerms] {
  if {[$term isInputSignal]} {
    set input $term
  }
}
if {$input eq "" || [$input getNet] eq "NULL"} {
  error "fault: [$driver getName] has no driven input"
}

# Gated clock
set gate [$block findInst $::env(FAULT_GATE)]
if {$gate eq "NULL"} {
  error "fault: no clock gate $::env(FAULT_GATE)"
}
set gated ""
foreach term [$gate getITerms] {
  if {[$term isOutputSignal]} {
    set gated [$term getNet]
  }
}
if {$gated eq "" || $gated eq "NULL"} {
  error "fault: [$gate getName] drives no net"
}

# Clock nets and buffers may be held after the tree
set was [$input getNet]
foreach object [list $driver $was $gated] {
  $object setDoNotTouch 0
}
$input disconnect
$input connect $gated
puts "fault: [$leaf getName] of [$flop getName]: [$driver getName] ([[$driver getMaster] getName]) takes\
  [$gated getName] of [$gate getName] instead of [$was getName]"

file mkdir $out
write_db $out/$stage.odb
if {[file exists $in/$stage.spef]} {
  file copy -force $in/$stage.spef $out/$stage.spef
}
