# ============================================================================
# eco2_patch.tcl  Release 1.4 tag enable on the pileup revision's spares
# ============================================================================

# Both pass bits, d2_pass and c2_pass, take the gated error term. The read
# multiplexer of the pileup revision leaves bit 0 of the read data about
# 120 ps at its register, too little for a spare OR there: the read-back
# goes into the product term input with the most slack, 311 ps at 1.06 GHz
# and 240 ps at 1.2 GHz in release 1.3's layouts.
set read_back_pin {u_reg_port._0501_/E}
set pass_bits [list {u_ratio.out_result\[3\]$_DFF_P_} {u_ratio.out_result\[2\]$_DFF_P_}]
source [file join [file dirname [info script]] .. eco2 patch.tcl]
