# ============================================================================
# extract.tcl  Extraction of a routed DEF by the open extractor
# ============================================================================

# Run by the command in EXTRACTOR (tools/tools.mk) from extract_stage
# (flow/setup.tcl) where a layout asks for it: reads the technology, cell
# and macro LEFs and the DEF in EXTRACT_DEF, gives each cut layer the
# resistance of the platform's wire settings (its set_layer_rc -via lines,
# in kohm), which the technology LEF lacks, extracts with the platform's
# rules and writes EXTRACT_SPEF. runs/r20_pileup_grade.rst gives the reason:
# the layout tool's own extraction split coupling and ground capacitance
# otherwise and read long upper-layer nets up to 15% lighter.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(EXTRACT_DEF)

set tech [[ord::get_db] getTech]
set channel [open $platform/setRC.tcl]
set settings [read $channel]
close $channel
set cuts 0
foreach {line via kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} {
    error "extract: no cut layer $via in the technology"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) with $cuts cut layers' resistance, to $::env(EXTRACT_SPEF)"
