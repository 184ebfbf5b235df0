# ============================================================================
# trial_eco1.tcl  Release 1.2's change for the kept-wire routing trial
# ============================================================================

# The same gate and connections as eco/eco1/patch.tcl, in the language of
# flow/spare_patch.tcl
eco_gate d2_error and2 {
  A {net {u_ratio.out_result\[3\]$_DFF_P_/D}}
  B {net {u_ratio.stage_error\[4\]$_DFF_P_/QN}}
} {
  {u_ratio.out_result\[3\]$_DFF_P_/D}
}
