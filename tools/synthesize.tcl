# ============================================================================
# synthesize.tcl  Synthesis of the tile by gatesyn at the SS corner
# ============================================================================

# gatesyn tools/synthesize.tcl NETLIST SDC REPORTS RTL...
lassign $argv netlist sdc reports
set sources [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)
set flavours $env(VT_FLAVOURS)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' views, in ns and
# pF, come last.
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

set_dont_use $env(DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop and its polarity, so that the
# equivalence and RTL checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Cells are grouped by module after optimization, for the count by unit.
set_keep_hierarchy -all -across

read_rtl -top ecf_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $env(SYNTH_EFFORT)

report_results              > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat     > $reports/synth_cells.txt
write_netlist -flat -paths $netlist
