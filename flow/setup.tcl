# ============================================================================
# setup.tcl  Libraries, corner and wire models of the flow
# ============================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Settings that the hooks of the layout tool may extend
set repair_design_options {}
set global_placement_options {}

# ----------------------------------------------------------------------------
# Libraries at the SS corner
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

set_dont_use $::env(DONT_USE)

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc read_stage {name} {
  read_db $::flow_dir/$name.odb
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
}

proc write_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# ----------------------------------------------------------------------------
# Floorplan figures shared by the floorplan and the pins
# ----------------------------------------------------------------------------

# Macro places are kept on a 2.16 um step, which is eight rows and 45 tracks
# of M4, so that the macros' M4 pins stay on track.
set macro_step 2.16

# Rows stop this far from every macro (x, y). The macro grids keep the core
# straps 1.08 um away, so the last rail beside a macro still meets a strap.
set row_halo {1.08 1.35}

# The lower edge of the table row lies at about 46% of the core height.
proc table_row_bottom {core_bottom core_height} {
  set step $::macro_step
  expr {round(($core_bottom + 0.46 * $core_height) / $step) * $step}
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

# The unit of a cell is its module instance under the top (u_pass,
# u_lane[2]), from its name. Cells that synthesis left in the top or
# that the layout added have no unit of their own.
proc unit_of {name} {
  if {[regexp {^((?:[^.]*\.)*?u_[^.]*)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
