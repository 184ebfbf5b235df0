# ============================================================================
# path_classes.tcl  Setup endpoints by path class
# ============================================================================

# Sourced by report.tcl. A class joins the paths whose start and end have the
# same stem: the register, macro pin or port name with every index turned to
# [*], so that the six lanes, the engines and the bits of a bus fall into one
# class. Each endpoint counts once, under its worst path. Every class with an
# endpoint within the window below is listed, worst first, and every class
# that starts or ends at a macro or a port whatever its slack.
set class_period [get_property [get_clocks clk] period]
set class_window [expr {0.2 * $class_period}]

proc path_stem {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub -all {\[\d+\]} $name {[*]}]"
  }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  set stem [regsub -all {\[\d+\]} [get_full_name $cell] {[*]}]
  set stem [regsub {\$_.*$} $stem {}]
  if {[string match fake* $master]} {
    set pin_name [regsub -all {\[\d+\]} [get_property $pin lib_pin_name] {[*]}]
    return "$stem/$pin_name ($master)"
  }
  return $stem
}

set classes [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
               -sort_by_slack -slack_max 1e6] {
  set key "[path_stem [get_property $end startpoint]] -> [path_stem [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {$slack >= $class_window && ![regexp {^port |-> port |\(fake} $key]} {
    continue
  }
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 0]
  }
  lassign [dict get $classes $key] worst count failing
  dict set classes $key [list [expr {min($worst, $slack)}] [incr count] \
                           [expr {$failing + ($slack < 0)}]]
}

set rows {}
dict for {key value} $classes {
  lappend rows [list {*}$value $key]
}
set table [open ${prefix}path_classes.txt w]
puts $table [format "Setup endpoints at SS by path class: under %.1f ps of slack, and every macro and port class" $class_window]
puts $table ""
puts $table [format "%8s %6s %6s  %s" slack ends failing "class (start -> end)"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count failing key
  puts $table [format "%8.1f %6d %6d  %s" $worst $count $failing $key]
}
close $table
