# ============================================================================
# slvt_share.tcl  Share of SLVT cells in a netlist or DEF
# ============================================================================

# SLVT_INPUT names a flat netlist (.v, top SLVT_TOP) or a DEF.
set limit 32.0

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

set input $::env(SLVT_INPUT)
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_verilog $input
  link_design [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : "ecf_tile"}]
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, end caps and fill hold no logic and do not count.
set cells 0
set physical 0
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  incr cells
}

foreach flavour [lsort [dict keys $flavours]] {
  puts [format "%-6s %8d cells %6.1f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / max($cells, 1)}]]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / max($cells, 1)}]
set ok [expr {$cells > 0 && $share <= $limit}]
puts [format "%s  SLVT share %.1f%% of %d cells (%d taps and other physical cells left out), at most %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $share $cells $physical $limit]
exit [expr {$ok ? 0 : 1}]
