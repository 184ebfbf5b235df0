# ============================================================================
# patch.tcl  Release 1.4 tag enable on spare cells
# ============================================================================

set address   {u_reg_port.request_address\[%d\]$_DFFE_PP_}
set write     {u_reg_port.request_write$_DFFE_PP_}
set data      {u_reg_port.request_data\[0\]$_DFFE_PP_}
set request   {u_reg_port.u_request_sync.stage2_q$_SDFF_PP0_}
set armed     {u_reg_port.core_armed$_SDFFE_PP0P_}
set acked     {u_reg_port.ack_level$_SDFFE_PP0P_}
set reset     {u_core_reset.stage2_q$_DFF_P_}
set read_data {u_reg_port.read_data_q\[0\]$_DFFE_PP_}
if {![info exists pass_bits]} {
  set pass_bits [list {u_ratio.out_result\[3\]$_DFF_P_}]
}

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------

# TAG_ENABLE is held in the flop's state, so QN carries its complement. The
# flop takes a free leaf of clk beside the register bank, never a gated one,
# since an idle tile stops its gated clocks.
eco_flop tag_enable [list $read_data $acked]
eco_clock tag_enable {u_regs.*} clk
eco_stitch tag_enable {state scan_en}

# The flop's QN is weak and the next flop of its chain lies tens of um
# away, so the chain takes a buffered copy from beside the flop
eco_gate scan_copy buf {A {gate tag_enable}} [list $stitched_pin] 0
eco_span scan_copy [lindex [dict get $gates scan_copy] 0] $stitched_pin

# ----------------------------------------------------------------------------
# Decode of 0x05 under the core's access valid
# ----------------------------------------------------------------------------

eco_gate address_high and3 [list A [list inverse [format $address 7]] B [list inverse [format $address 6]] C [list inverse [format $address 5]]]
eco_gate address_low  and3 [list A [list inverse [format $address 4]] B [list inverse [format $address 3]] C [list inverse [format $address 1]]]
eco_gate address_ones nor2 [list A [list inverse [format $address 2]] B [list inverse [format $address 0]]]
eco_gate address      and3 {A {gate address_high} B {gate address_low} C {gate address_ones}}
eco_gate request      nor2 [list A [list inverse $request] B [list inverse $armed]]
eco_gate select_n     nand3 [list A {gate address} B {gate request} C [list inverse $acked]]
eco_gate write        nor2 [list A {gate select_n} B [list inverse $write]]

# ----------------------------------------------------------------------------
# Next state
# ----------------------------------------------------------------------------

# written = write ? data : TAG_ENABLE, then the core's reset sets it
eco_gate keep_n  or3   [list A {gate select_n} B [list inverse $write] C [list inverse $data]]
eco_gate written oai21 {A1 {gate write} A2 {gate tag_enable} B {gate keep_n}}
eco_gate next    or2   [list A [list state $reset] B {gate written}]
eco_connect tag_enable D {gate next}

# ----------------------------------------------------------------------------
# Read-back and pass bits
# ----------------------------------------------------------------------------

# The read-back joins bit 0 ahead of the read-data register's own hold, so
# that the register still loads only while the access is valid. Where the
# read multiplexer leaves no time at the register, read_back_pin names an
# input of a product term of bit 0 (bit 0 is the NAND of such terms), which
# the inverted read-back ANDs into instead. The read-back takes a NOR3 with
# one input on its tie, since the NOR2s near the register bank are taken.
if {[info exists read_back_pin]} {
  eco_gate read_back_n or2  {A {gate select_n} B {gate tag_enable}}
  eco_gate read_bit    and2 [list A [list net $read_back_pin] B {gate read_back_n}] [list $read_back_pin]
} else {
  eco_gate read_back nor3 {A {gate select_n} B {gate tag_enable} C low}
  eco_gate read_bit  or2  [list A [list net $read_data/D] B {gate read_back}] [list $read_data/D]
}

eco_gate enable    inv  {A {gate tag_enable}}

# Each pass bit's register is driven by a gate that ANDs in the inverted
# error bit of stage 4, release 1.2's term, and in the pileup revision the
# inverted empty bit too. TAG_ENABLE joins such a term, off the compare's
# critical path, and leaves the wire of the register's own input, which
# release 1.2's change took up to M6 in the grade, as it is. The error term
# is taken first, the empty term where an earlier try found the pin shut in.
set terms {
  error {u_ratio.stage_error\[4\]$_DFF_P_}
  empty {u_ratio.stage_empty\[4\]$_DFF_P_}
}
set gated [dict create]
foreach bit $pass_bits {
  set driver [[driver_of [[find_pin $bit/D] getNet]] getInst]
  set chosen ""
  foreach {term register} $terms {
    set net [[find_pin $register/QN] getNet]
    foreach pin [$driver getITerms] {
      set path "[$driver getName]/[[$pin getMTerm] getName]"
      if {$chosen eq "" && [$pin isInputSignal] && [$pin getNet] eq $net && [lsearch -exact $skipped $path] < 0} {
        set chosen [list $term $path]
      }
    }
  }
  if {$chosen eq ""} {
    error "patch: no error or empty term to gate at the driver of $bit"
  }
  dict lappend gated [lindex $chosen 0] [lindex $chosen 1]
}
dict for {term loads} $gated {
  eco_gate ${term}_enable and2 [list A [list net [dict get $terms $term]/QN] B {gate enable}] $loads
}
