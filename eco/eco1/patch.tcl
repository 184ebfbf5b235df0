# ============================================================================
# patch.tcl  Release 1.2 change as an edit of the frozen netlist
# ============================================================================

# Every register holds its D input and drives QN, so the result register's
# d2_pass bit takes its old D ANDed with the inverted error bit of stage 4.
# The gate's inputs take the nets now on the named pins, and its output
# drives the named loads in place of their nets.
eco_gate and2 {
  A {u_ratio.out_result\[3\]$_DFF_P_/D}
  B {u_ratio.stage_error\[4\]$_DFF_P_/QN}
} {
  {u_ratio.out_result\[3\]$_DFF_P_/D}
}
