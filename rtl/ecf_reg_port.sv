// ============================================================================
// ecf_reg_port.sv  Four-phase register handshake from reg_clk to clk
// ============================================================================

module ecf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // --------------------------------------------------------------------------
  // Register clock side
  // --------------------------------------------------------------------------
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        ack_level;
  logic        ack_seen;
  logic        core_reset_state;
  logic        core_reset_seen;
  logic        request_start;
  logic        request_finish;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic [31:0] read_data_q;

  // Both synchronizers reset to 1, so after a reg_clk reset no request
  // starts before the true core state has come through.
  ecf_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  ecf_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_reset_state),
    .q   (core_reset_seen)
  );

  // The acknowledge level is still seen high in the reg_ack cycle, so the
  // request presented with reg_ack is never taken again. The finish needs no
  // core reset term: a core reset clears the acknowledge level cycles before
  // it raises the reset state, so the acknowledge is always seen first.
  assign request_start  = reg_req & ~request_level & ~ack_seen & ~core_reset_seen;
  assign request_finish = request_level & ack_seen;

  // Handshake and read data
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      reg_ack_q     <= 1'b0;
      reg_rdata_q   <= '0;
    end else begin
      reg_ack_q <= request_finish;
      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_finish || core_reset_seen) begin
        request_level <= 1'b0;
      end
      if (request_finish && !request_write) begin
        reg_rdata_q <= read_data_q;
      end
    end
  end

  // Held request
  // No reset, and loaded only when a request starts. After a reg_clk reset
  // that is at least three reg_clk cycles away, so a request level lowered
  // by the reset has left the core's synchronizer before the data change,
  // provided clk runs at least 1.5 times as fast as reg_clk.
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  // An acknowledge decided at the edge that asserts reg_rst is withheld.
  assign reg_ack   = reg_ack_q & ~reg_rst;
  assign reg_rdata = reg_rdata_q;

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------
  logic core_request;
  logic reset_echo;
  logic core_armed;

  ecf_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (core_request)
  );

  ecf_sync #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_reset_seen),
    .q   (reset_echo)
  );

  assign access_valid      = core_request & core_armed & ~ack_level;
  assign access_write      = request_write;
  assign access_address    = request_address;
  assign access_write_data = request_data;

  // Reset handshake
  // After a reset the core waits for the register side's view of its reset
  // state to be low, raises the reset state, and arms only once that view is
  // high and the request level is low. A request started before the register
  // side saw the reset is then never performed, only its reissue.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_state <= 1'b0;
      core_armed       <= 1'b0;
    end else if (!core_armed && !core_reset_state && !reset_echo) begin
      core_reset_state <= 1'b1;
    end else if (core_reset_state && reset_echo && !core_request) begin
      core_reset_state <= 1'b0;
      core_armed       <= 1'b1;
    end
  end

  // Acknowledge level
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (!core_request) begin
      ack_level <= 1'b0;
    end else if (access_valid) begin
      ack_level <= 1'b1;
    end
  end

  // Read data
  // No reset, so a read acknowledged across a core reset keeps its data.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data_q <= access_read_data;
    end
  end

endmodule
