// ============================================================================
// fakeram7_64x28.sv  Simulation model of the 64x28 single-port macro
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [27:0] wd_in,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [27:0] memory [64];

  // A write cycle leaves rd_out unchanged, so read data are valid only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
