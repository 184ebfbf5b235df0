// ============================================================================
// ecf_result.sv  Four-entry result queue driving the result port
// ============================================================================

module ecf_result (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_result,

  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,

  output logic        sent
);

  localparam int            WAITING = 3;

  // --------------------------------------------------------------------------
  // Output register and waiting entries
  // --------------------------------------------------------------------------
  // The output register is the fourth entry. result_ready reaches only its
  // load enable and the queue pointers, because the port budget leaves
  // little time inside the tile. Waiting entries are written without regard
  // to the port, at the slot behind the last waiting result.
  logic                     out_valid_q;
  logic [31:0]              out_data_q;
  logic [WAITING-1:0][31:0] waiting_q;
  logic [1:0]               head_q;
  logic [1:0]               count_q;

  logic                     load_output;
  logic                     waiting_empty;
  logic                     pop;
  logic                     direct;
  logic                     push;
  logic [2:0]               tail_sum;
  logic [1:0]               tail;
  logic [1:0]               head_next;

  assign load_output   = ~out_valid_q | result_ready;
  assign waiting_empty = count_q == 2'd0;
  assign pop           = load_output & ~waiting_empty;
  assign direct        = load_output & waiting_empty & in_valid;
  assign push          = in_valid & ~direct;
  assign tail_sum      = 3'(head_q) + 3'(count_q);
  assign tail          = (tail_sum >= 3'(WAITING)) ? 2'(tail_sum - 3'(WAITING)) : tail_sum[1:0];
  assign head_next     = (head_q == 2'(WAITING - 1)) ? 2'd0 : head_q + 2'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      waiting_q[tail] <= in_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q  <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_next;
      end
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (load_output) begin
      out_valid_q <= in_valid | ~waiting_empty;
      if (in_valid || !waiting_empty) begin
        out_data_q <= waiting_empty ? in_result : waiting_q[head_q];
      end
    end
  end

  assign result_valid = out_valid_q;
  assign result_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Transfer pulse
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid_q & result_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Registers start unknown, so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) push |-> (count_q != 2'(WAITING)) || pop);

endmodule
