# ============================================================================
# clock_leads.tcl  Macro clock leads on the routed layout
# ============================================================================

# Sourced by a stage with extracted wires and report_stage set. Each macro
# clock pin is traced up its clock net through the tree's buffers to the
# gate that clocks it, or to the clock port. Its lead is the mean arrival at
# the registers of that gate's tree (through buffers, up to the next gate)
# less its own arrival, at SS and at FF, as the clock tree stage reports it
# on estimated wires.
set leads_file [open $::env(REPORT_DIR)/${report_stage}_clock_leads.txt w]

proc lead_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock_leads: no rising arrival at [get_full_name $pin] at $scene"
}

# The clock gate above a clock net, or "" for the clock port
proc gate_above {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF*_ASAP7_75t_R $master]} {
      error "clock_leads: [$inst getName] ($master) drives a macro clock"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Register clock pins below a net, through the tree's buffers, up to gates
proc registers_below {net} {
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
        lappend registers [sta::db_to_sta_pin $term]
      }
    }
  }
  return $registers
}

set lead_block [ord::get_db_block]
set tree_means [dict create]
set leads_ss {}
set leads_ff {}
puts $leads_file [format "%-52s %-26s %9s %9s %7s %7s" "macro pin" gate registers arrival lead "lead FF"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$lead_block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock == 1"] {
    set term [sta::sta_to_db_pin $pin]
    set gate [gate_above [$term getNet]]
    if {$gate eq ""} {
      set top [[$lead_block findBTerm [get_name [lindex [get_property $pin clocks] 0]]] getNet]
      set gate_name "(port)"
    } else {
      set top [[$gate findITerm GCLK] getNet]
      set gate_name [$gate getName]
    }
    if {![dict exists $tree_means $gate_name]} {
      set registers [registers_below $top]
      if {![llength $registers]} {
        error "clock_leads: no registers below $gate_name"
      }
      set means {}
      foreach scene {slow fast} {
        set times [lmap register $registers { lead_arrival $register $scene }]
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }
      dict set tree_means $gate_name $means
    }
    lassign [dict get $tree_means $gate_name] mean_ss mean_ff
    set lead_ss [expr {$mean_ss - [lead_arrival $pin slow]}]
    set lead_ff [expr {$mean_ff - [lead_arrival $pin fast]}]
    lappend leads_ss $lead_ss
    lappend leads_ff $lead_ff
    puts $leads_file [format "%-52s %-26s %9.1f %9.1f %7.1f %7.1f" [string map {\\ {}} [get_full_name $pin]] \
      [string map {\\ {}} $gate_name] $mean_ss [lead_arrival $pin slow] $lead_ss $lead_ff]
  }
}
if {![llength $leads_ss]} {
  error "clock_leads: no macro clock pin found"
}
set leads_ss [lsort -real $leads_ss]
set leads_ff [lsort -real $leads_ff]
set lead_line [format "%d macro clock pins, lead at SS %.1f to %.1f ps, at FF %.1f to %.1f ps" \
  [llength $leads_ss] [lindex $leads_ss 0] [lindex $leads_ss end] [lindex $leads_ff 0] [lindex $leads_ff end]]
puts $leads_file ""
puts $leads_file $lead_line
close $leads_file
puts "leads: $lead_line"
