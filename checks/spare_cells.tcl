# ============================================================================
# spare_cells.tcl  Spare names and whether a fix took them
# ============================================================================

# Cluster and kind of a spare from its name, or nothing for another cell
proc spare_of {inst} {
  if {[regexp {^(spare_r\d+c\d+)_([a-z0-9]+?)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# A spare is taken once an input leaves its cluster's tie net or an output
# drives a load. The TIELO cell drives that tie net and stays free. A spare
# flop whose clock alone is on a clock net is kept on that leaf for a later
# fix, and is free too.
proc spare_taken {inst} {
  set tie [lindex [spare_of $inst] 0]_low
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && $net ne "NULL"
        && [$net getSigType] ne "POWER" && [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$term isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        return 1
      }
    } elseif {[$term isOutputSignal] && $net ne "NULL" && [$net getName] ne $tie
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}
