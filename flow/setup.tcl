# ============================================================================
# setup.tcl  Libraries, corners and wire models of the flow
# ============================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Settings that the hooks of the layout tool may extend
set repair_design_options {}
set global_placement_options {}
set clock_tree_options {}
set hold_repair_options {}

# Check and mending of the detailed routes, which the hooks give for the
# tool at hand. Without a check a routed stage fails.
proc check_routing {file} {
  error "no check of the detailed routes is defined for this layout tool"
}
proc mend_routing {} {}

# ----------------------------------------------------------------------------
# Libraries at the SS and FF corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one. The macros
# have a typical view only, which serves both corners.
define_corners slow fast

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

foreach flavour $::env(VT_FLAVOURS) {
  set slow_files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
  }
  lappend slow_files [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
  foreach file $slow_files {
    read_liberty -corner slow $file
    read_liberty -corner fast [string map {_SS_ _FF_} $file]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}

set_dont_use $::env(DONT_USE)

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of all layers, which is twice as resistive. Stages
# behind the tree read the constraints with it built, so that port delays
# count from the mean clock arrival.
proc read_stage {name {clock_tree_built 0} {sdc ""}} {
  read_db $::flow_dir/$name.odb
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built $clock_tree_built
  read_sdc [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
}

proc write_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# ----------------------------------------------------------------------------
# Floorplan figures shared by the floorplan and the pins
# ----------------------------------------------------------------------------

# Outline and gaps between macros go in steps of 2.16 um, eight rows and 45
# tracks of M4.
set macro_step 2.16

# Rows stop this far from every macro (x, y). The macro grids keep the core
# straps 1.08 um away, so the last rail beside a macro still meets a strap.
set row_halo {1.08 1.35}

# Channels between facing tables are 3.5 um wide and left to routing: less
# the halos, their row pieces are 1.34 um wide. Row pieces under 2.16 um are
# cut, and every wider one keeps its rows, the side strips' 2.4 um pieces
# beside the tables among them. tapcell puts a tap at both ends of every
# piece and every 25 um along it, so each cell lies within the 30 um of a
# tap that the kit's rule allows, along both of its wells.
set channel_width 3.5
set row_min_width 2.16

# A pass-through stage column is as wide as its registers need at half
# density over the core's height, counted with their scan twins.
proc pass_column_width {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach cell [get_cells u_pass.stage1_q*] {
    set master [get_property $cell ref_name]
    regsub {^DFF([HL])QNx} $master {SDF\1x} master
    lassign [master_size $master] width height
    set area [expr {$area + $width * $height}]
  }
  set height [ord::dbu_to_microns [[$block getCoreArea] dy]]
  expr {ceil($area / 0.5 / $height / 0.054) * 0.054}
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

# Markers that the router's checker finds on the routed design, written to
# a file, and their count
proc markers {file} {
  check_routing $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp -all {violation type} $text
}

# Parasitics of the routed wires for the timer, kept beside the stage
proc extract_stage {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
}

proc fillers {} {
  set masters {}
  foreach flavour $::env(VT_FLAVOURS) {
    lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  return $masters
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
