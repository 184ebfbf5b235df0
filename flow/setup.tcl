# ============================================================================
# setup.tcl  Libraries, corners and wire models of the flow
# ============================================================================

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set flow_scripts [file dirname [file normalize [info script]]]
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

# Rows inside a set of boxes, in um2
proc row_area {boxes} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      if {$width > 0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
        set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$row_box dy]]}]
      }
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Band heights from the units' areas
# ----------------------------------------------------------------------------

# Band heights at a fill, the first half of the lanes spilling north
proc band_heights {fill areas lane_areas gap_rows lane_row bank_rows width halo losses} {
  set spill [dict create north 0.0 south 0.0]
  dict for {lane area} $lane_areas {
    set band [expr {$lane < [dict size $lane_areas] / 2 ? "north" : "south"}]
    set rows [expr {max(1, round(($area / $fill - $gap_rows) / $lane_row))}]
    dict set spill $band [expr {[dict get $spill $band] + $rows * $lane_row}]
  }
  list \
    [expr {$halo + ([dict get $areas north] / $fill + [dict get $spill north] + $bank_rows
                    + [dict get $losses north]) / $width}] \
    [expr {2 * $halo + ([dict get $areas middle] / $fill + [dict get $losses middle]) / $width}] \
    [expr {$halo + ([dict get $areas south] / $fill + [dict get $spill south]
                    + [dict get $losses south]) / $width}]
}

# The three bands share the core's height less the two table rows. Each gets
# the rows that its units need at one common fill, which is solved for: the
# pair unit in the middle band, the input and the store beside the banks in
# the north band, the rest in the south band, and each lane's spill beyond
# its gap in the band that its reads leave to. Flops count at the size of
# their scan twins. Losses give the rows that each band has less than the
# estimate. The result holds the heights, the fill and each band's rows.
proc band_plan {{losses {north 0.0 middle 0.0 south 0.0}}} {
  set block [ord::get_db_block]
  set areas [dict create north 0.0 middle 0.0 south 0.0]
  set lane_areas [dict create]

  # Region of each unit's cells, and the cells of the top level
  set homes [dict create]
  set loose {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set unit [string map {\\ {}} [unit_of [$inst getName]]]
    switch -regexp -matchvar match -- $unit {
      {^u_lane\[(\d+)\]$} { set home [lindex $match 1] }
      {^u_pass$}            { set home pass }
      {^u_pair}             { set home middle }
      {^u_(input|store)$}   { set home north }
      {^$}                  { lappend loose $inst; continue }
      default               { set home south }
    }
    dict set homes $inst $home
  }

  # A cell of the top level joins the region of most of its neighbours, as
  # in global placement, the south band where it has none
  foreach inst $loose {
    set votes [dict create]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] >= 100} {
        continue
      }
      foreach other [$net getITerms] {
        set home [expr {[dict exists $homes [$other getInst]] ? [dict get $homes [$other getInst]] : ""}]
        if {$home ni {"" pass}} {
          dict incr votes $home
        }
      }
    }
    set choice south
    set best 0
    dict for {home count} $votes {
      if {$count > $best} {
        set choice $home
        set best $count
      }
    }
    dict set homes $inst $choice
  }

  # Repair during global placement adds about 5% to the bands' logic and 1%
  # to the lanes' (runs/r10_band_heights.rst), so their areas count so.
  dict for {inst home} $homes {
    if {$home eq "pass"} {
      continue
    }
    set name [[$inst getMaster] getName]
    regsub {^DFF([HL])QNx} $name {SDF\1x} name
    lassign [master_size $name] width height
    if {[string is integer $home]} {
      set table lane_areas
      set growth 1.01
    } else {
      set table areas
      set growth 1.05
    }
    if {![dict exists [set $table] $home]} {
      dict set $table $home 0.0
    }
    dict set $table $home [expr {[dict get [set $table] $home] + $growth * $width * $height}]
  }

  set core [$block getCoreArea]
  set core_width  [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  lassign [master_size fakeregfile_128x64] table_width table_height
  lassign [master_size fakeram7_64x28] bank_width bank_height
  lassign $::row_halo halo_x halo_y
  set width [expr {$core_width - 2 * [pass_column_width]}]
  set lanes [dict size $lane_areas]
  if {$lanes < 2 || $lanes % 2} {
    error "band_plan: $lanes lanes found, an even number is needed"
  }
  set lane_width [expr {($core_width - 2 * ([pass_column_width] + $halo_x)) / ($lanes / 2)}]
  set gap_rows [expr {($lane_width - 3 * $table_width - $::channel_width - 2 * $halo_x) * $table_height}]
  set lane_row [expr {$lane_width * 0.27}]

  # Rows stop short of the tables only along the tables' part of a lane
  set halo [expr {$halo_y * (3 * $table_width + $::channel_width + 2 * $halo_x) / $lane_width}]
  set bank_rows [expr {4 * ($bank_width + 2 * $halo_x) * ($bank_height + $halo_y)}]
  set free [expr {$core_height - 2 * $table_height}]

  set low 0.3
  set high 1.0
  for {set step 0} {$step < 40} {incr step} {
    set fill [expr {($low + $high) / 2.0}]
    if {[tcl::mathop::+ {*}[band_heights $fill $areas $lane_areas $gap_rows $lane_row $bank_rows $width $halo $losses]] > $free} {
      set low $fill
    } else {
      set high $fill
    }
  }
  lassign [band_heights $high $areas $lane_areas $gap_rows $lane_row $bank_rows $width $halo $losses] north middle south
  dict create north [expr {$free - $middle - $south}] middle $middle south $south fill $high \
    areas $areas lanes $lane_areas \
    width $width capacity [dict create \
      north  [expr {($north - $halo) * $width - $bank_rows - [dict get $losses north]}] \
      middle [expr {($middle - 2 * $halo) * $width - [dict get $losses middle]}] \
      south  [expr {($south - $halo) * $width - [dict get $losses south]}]]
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

# Markers of a checker's report counted by rule and layer, into a table
proc marker_table {file table} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set counts [dict create]
  foreach {match rule layer} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n[^\n]* on Layer (\S+)} $text] {
    dict incr counts [list $rule $layer]
  }
  set channel [open $table w]
  puts $channel [format "%-28s %-6s %6s" rule layer count]
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "%-28s %-6s %6d" {*}$key [dict get $counts $key]]
  }
  close $channel
}

# Parasitics of the routed wires for the timer, kept beside the stage. A
# layout that sets EXTRACTOR has the open extractor read the stage's DEF
# with the platform's rules (flow/extract.tcl), as sign-off does, in place
# of the layout tool's own extraction (runs/r20_pileup_grade.rst).
proc extract_stage {name} {
  if {[info exists ::env(EXTRACTOR)] && $::env(EXTRACTOR) ne ""} {
    set def $::flow_dir/$name.extract.def
    write_def $def
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $::flow_dir/$name.spef
    set log $::flow_dir/logs/extract_$name.log
    file mkdir [file dirname $log]
    if {[catch {exec {*}$::env(EXTRACTOR) $::flow_scripts/extract.tcl > $log 2>@1} failure]} {
      error "extract_stage: $name failed ($failure), see $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^extract: } $text] || [regexp {\[ERROR} $text]} {
      error "extract_stage: $name did not finish, see $log"
    }
    file delete $def
  } else {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
  }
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
