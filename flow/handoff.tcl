# ============================================================================
# handoff.tcl  Abstract, netlist and timing views for integration
# ============================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
file mkdir $out_dir

read_db $flow_dir/11_eco.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Written once, from the session of the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ecf_tile.lef
  write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_R] \
    [lmap flavour $::env(VT_FLAVOURS) { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]] \
    $out_dir/ecf_tile.v
  file copy -force $flow_dir/11_eco.spef $out_dir/ecf_tile.spef
  file copy -force $::env(FUNC_SDC) $out_dir/ecf_tile_func.sdc
  file copy -force $::env(SHIFT_SDC) $out_dir/ecf_tile_shift.sdc
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner is loaded a session. With both loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
set suffix [dict get {slow SS fast FF} $corner]
foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The view is written without the ports' driving cell, which would
# otherwise add the clock port's buffer to every arc.
set channel [open $::env(FUNC_SDC)]
set constraints [read $channel]
close $channel
set channel [open $out_dir/handoff_$corner.sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $constraints ""]
close $channel

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $out_dir/handoff_$corner.sdc
read_spef $flow_dir/11_eco.spef

write_timing_model -library_name ecf_tile_$corner $out_dir/ecf_tile_$corner.lib
file delete $out_dir/handoff_$corner.sdc
puts "handoff: $corner view written"
