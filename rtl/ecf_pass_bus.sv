// ============================================================================
// ecf_pass_bus.sv  Two register stages of the pass-through bus
// ============================================================================

module ecf_pass_bus
  import ecf_pkg::*;
(
  input  logic                  clk,
  input  logic [PASS_WIDTH-1:0] pass_in,
  output logic [PASS_WIDTH-1:0] pass_out
);

  // Stage 1 is placed at the west pins and stage 2 at the east pins. Neither
  // has a reset, so the bus keeps flowing while the core is in reset.
  logic [PASS_WIDTH-1:0] stage1_q;
  logic [PASS_WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pass_in;
    stage2_q <= stage1_q;
  end

  assign pass_out = stage2_q;

endmodule
