# ============================================================================
# netlist.tcl  Netlists of a layout stage for the equivalence check
# ============================================================================

# EQ_STAGE names the database, EQ_NETLIST the whole netlist and EQ_COPY the
# copy that the check reads.
read_db $::env(EQ_STAGE)

# Taps have no function and no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST)

# The chains drive scan_out, which the RTL ties low, so the copy goes without
# these ports. The reference is written without them too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQ_COPY)
