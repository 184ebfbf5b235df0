// ============================================================================
// ecf_reset_sync.sv  Two-register synchronizer for a pin reset
// ============================================================================

module ecf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Both registers hold the active-high reset, so rst leaves a register
  // and reaches the reset tree without an inverter.
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
  end

  assign rst = stage2_q;

endmodule
