// ============================================================================
// ecf_regs.sv  Register bank in the core clock domain
// ============================================================================

module ecf_regs
  import ecf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [7:0]                    access_address,
  input  logic [31:0]                   access_write_data,
  output logic [31:0]                   access_read_data,

  input  logic [4:0]                    status_queued,
  input  logic                          status_busy,
  input  logic                          jet_accepted,
  input  logic                          result_sent,
  input  logic                          malformed_jet,
  input  logic                          stray_beat,

  output logic [2:0][PT_SUM_W-1:0]      bin_edge,
  output logic [3:0][D2_W-1:0]          d2_threshold
);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] jet_count;
  logic [31:0] result_count;
  logic [15:0] malformed_count;
  logic [15:0] stray_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      jet_count       <= '0;
      result_count    <= '0;
      malformed_count <= '0;
      stray_count     <= '0;
    end else begin
      if (jet_accepted) begin
        jet_count <= jet_count + 32'd1;
      end
      if (result_sent) begin
        result_count <= result_count + 32'd1;
      end
      if (malformed_jet && malformed_count != 16'hFFFF) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (stray_beat && stray_count != 16'hFFFF) begin
        stray_count <= stray_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Thresholds and bin edges
  // --------------------------------------------------------------------------
  logic write_enable;

  assign write_enable = access_valid & access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_edge[0] <= BIN_EDGE0_RESET;
      bin_edge[1] <= BIN_EDGE1_RESET;
      bin_edge[2] <= BIN_EDGE2_RESET;
      for (int index = 0; index < 4; index++) begin
        d2_threshold[index] <= D2_THR_RESET;
      end
    end else if (write_enable) begin
      for (int index = 0; index < 3; index++) begin
        if (access_address == ADDR_BIN_EDGE0 + 8'(index)) begin
          bin_edge[index] <= access_write_data[PT_SUM_W-1:0];
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (access_address == ADDR_D2_THR0 + 8'(index)) begin
          d2_threshold[index] <= access_write_data[D2_W-1:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  // The pileup revision's addresses fall to the default and read 0 here.
  always_comb begin
    case (access_address)
      ADDR_ID               : access_read_data = BLOCK_ID;
      ADDR_STATUS           : access_read_data = {23'd0, status_busy, 3'd0, status_queued};
      ADDR_JET_COUNT        : access_read_data = jet_count;
      ADDR_RESULT_COUNT     : access_read_data = result_count;
      ADDR_ERROR_COUNT      : access_read_data = {stray_count, malformed_count};
      ADDR_BIN_EDGE0        : access_read_data = 32'(bin_edge[0]);
      ADDR_BIN_EDGE0 + 8'd1 : access_read_data = 32'(bin_edge[1]);
      ADDR_BIN_EDGE0 + 8'd2 : access_read_data = 32'(bin_edge[2]);
      ADDR_D2_THR0          : access_read_data = 32'(d2_threshold[0]);
      ADDR_D2_THR0 + 8'd1   : access_read_data = 32'(d2_threshold[1]);
      ADDR_D2_THR0 + 8'd2   : access_read_data = 32'(d2_threshold[2]);
      ADDR_D2_THR0 + 8'd3   : access_read_data = 32'(d2_threshold[3]);
      default               : access_read_data = 32'd0;
    endcase
  end

endmodule
