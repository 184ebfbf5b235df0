# ============================================================================
# report.tcl  Stage timing by unit and pass-bus distances
# ============================================================================

# Sourced by a stage with report_stage set; its files begin with that name.
set reports $::env(REPORT_DIR)
file mkdir $reports
set prefix $reports/${report_stage}_

proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  unit_of [get_full_name [get_property $pin instance]]
}

proc end_unit {pin} {
  set unit [pin_unit $pin]
  expr {$unit eq "" ? "top" : $unit}
}

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open ${prefix}timing_summary.txt w]
puts $summary [format "core %.3f x %.3f um, cells and taps %.1f um2, utilization %.1f%% outside the macros" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "setup SS WNS %.1f ps, TNS %.1f ps; hold FF WNS %.1f ps, TNS %.1f ps; hold SS WNS %.1f ps" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
  [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] [worst_slack -min -scene slow]]
puts $summary [format "failing setup endpoints %d, failing hold endpoints %d" \
  [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]] \
  [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > ${prefix}timing_paths.txt

# ----------------------------------------------------------------------------
# Worst endpoints by the units that their paths pass
# ----------------------------------------------------------------------------

# Endpoints within a tenth of the period of failing, grouped by the units at
# their two ends, with the units that the worst of each group passes.
set near [expr {0.1 * [get_property [get_clocks clk] period]}]
set routes [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -sort_by_slack -slack_max $near] {
  set from [end_unit [get_property $end startpoint]]
  set to   [end_unit [get_property $end endpoint]]
  set key [list $from $to]
  if {[dict exists $routes $key]} {
    dict set routes $key [lreplace [dict get $routes $key] 1 1 [expr {[lindex [dict get $routes $key] 1] + 1}]]
    continue
  }
  set through {}
  foreach point [get_property $end points] {
    set unit [pin_unit [get_property $point pin]]
    if {$unit ne "" && $unit ne [lindex $through end]} {
      lappend through $unit
    }
  }
  dict set routes $key [list [get_property $end slack] 1 $through \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set table [open ${prefix}timing_units.txt w]
puts $table [format "Endpoints with under %.1f ps of slack, by start and end unit" $near]
puts $table ""
puts $table [format "%8s %6s  %-24s %-24s %s" slack ends from to "worst path"]
dict for {key value} $routes {
  lassign $key from to
  lassign $value slack count through start end
  puts $table [format "%8.1f %6d  %-24s %-24s %s -> %s" $slack $count $from $to $start $end]
  puts $table [format "%41s through %s" "" [join $through " > "]]
}
close $table

# ----------------------------------------------------------------------------
# Pass-bus registers against their pins
# ----------------------------------------------------------------------------

proc pin_distance {cell port} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set pin [[[ord::get_db_block] findBTerm $port] getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]
  ord::dbu_to_microns [expr {$dx + $dy}]
}

set distances [open ${prefix}pass_distance.txt w]
foreach {stage port} {stage1_q pass_in stage2_q pass_out} {
  set worst 0.0
  set worst_cell ""
  foreach cell [get_cells u_pass.${stage}*] {
    regexp {\[(\d+)\]} [get_full_name $cell] -> bit
    set distance [pin_distance $cell "$port\[$bit\]"]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [get_full_name $cell]
    }
  }
  puts $distances [format "%s: farthest %.2f um from its pin (%s)" $stage $worst $worst_cell]
}
close $distances

# ----------------------------------------------------------------------------
# Threshold flavours of the placed cells
# ----------------------------------------------------------------------------

set flavours [dict create]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr placed
  }
}
set shares [open ${prefix}flavours.txt w]
dict for {flavour count} $flavours {
  puts $shares [format "%-4s %8d cells %6.1f%%" $flavour $count [expr {100.0 * $count / $placed}]]
}
close $shares

# ----------------------------------------------------------------------------
# Setup endpoints by path class
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] path_classes.tcl]
