# ============================================================================
# power_estimate.tcl  Instance power of a netlist on a simulated workload
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ESTIMATE_THREADS)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_*.lib]
}
foreach view $::env(ESTIMATE_MACRO_VIEWS) {
  read_liberty $view
}

read_verilog $::env(ESTIMATE_NETLIST)
link_design ecf_tile
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set vcd $::env(ESTIMATE_VCD)
if {![file readable $vcd] || [file size $vcd] == 0} {
  fail "activity: no dump in $vcd"
}
read_vcd -scope $::env(ESTIMATE_SCOPE) -nets $vcd

# A pin without a net carries nothing and is not counted
set annotated 0
set open_pins 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    incr open_pins
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if {$origin in {vcd clock}} {
    incr annotated
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
set pins [expr {$annotated + [llength $unannotated]}]
set line [format "%d of %d connected pins from the dump or the clock, %d open" $annotated $pins $open_pins]
if {$pins == 0 || [llength $unannotated] > 0} {
  fail "activity: $line, first without: [join [lrange $unannotated 0 4] { }]"
}
puts "PASS  activity: $line"

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------

# Columns as in sign-off's instances.tsv, names without escapes
set scene [sta::cmd_scene]
set table [open $::env(ESTIMATE_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total_w 0.0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  set total_w [expr {$total_w + $total}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       $internal $switching $leakage $total] \t]
}
close $table
puts [format "PASS  table: %d instances, %.3f mW" [llength [get_cells *]] [expr {$total_w * 1e3}]]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Densities are transitions a second. The duty of ENA is the share of the
# run in which it is high, and GCLK against CLK gives the cycles passed.
set gates [open $::env(ESTIMATE_GATES) w]
puts $gates [join {gate cell clock_net clk_density ena_density ena_duty gclk_density} \t]
set clock_density [lindex [get_property [get_ports clk] activity] 0]
puts $gates [join [list clk port clk $clock_density 0 0 0] \t]
set count 0
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst] {
    set terminal([get_property $pin lib_pin_name]) $pin
  }
  set clock $terminal(CLK)
  set enable $terminal(ENA)
  set output $terminal(GCLK)
  lassign [get_property $clock activity] clk_density
  lassign [get_property $enable activity] ena_density ena_duty
  lassign [get_property $output activity] gclk_density
  set net [string map {\\ {}} [get_full_name [get_nets -of_objects $clock]]]
  puts $gates [join [list $name [get_property $inst ref_name] $net $clk_density $ena_density $ena_duty \
                       $gclk_density] \t]
  incr count
}
close $gates
if {$count == 0} {
  fail "gates: no clock gate in $::env(ESTIMATE_NETLIST)"
}
puts "PASS  gates: $count clock gates"
