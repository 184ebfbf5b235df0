// ============================================================================
// ecf_sequencer.sv  Jet starts, table buffers, lane commits and credits
// ============================================================================

module ecf_sequencer
  import ecf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  jet_loaded,
  input  logic [4:0]            jet_count,
  input  logic [7:0]            jet_tag,
  input  logic                  jet_error,
  input  logic [PT_SUM_W-1:0]   jet_pt_sum,
  output logic                  jet_start,

  output logic                  pair_start,
  output logic                  pair_start_buffer,
  output logic [4:0]            pair_start_count,
  input  logic                  pair_load_valid,
  input  logic                  pair_busy,
  input  logic                  pair_words_done,
  input  logic                  pair_e2_valid,
  input  logic [E2_W-1:0]       pair_e2,

  output logic                  lane_start,
  output logic                  lane_start_buffer,
  output logic [4:0]            lane_start_count,
  output logic [PT_SCALE_W-1:0] lane_start_pt_shift,
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_last_read,
  input  logic [LANES-1:0]      lane_e3_valid,

  output logic                  ratio_in_valid,
  output logic [E2_W-1:0]       ratio_in_e2,
  output logic [PT_SUM_W-1:0]   ratio_in_pt_sum,
  output logic [7:0]            ratio_in_tag,
  output logic                  ratio_in_error,
  input  logic                  ratio_busy,

  input  logic                  result_sent,

  output logic                  pair_enable,
  output logic [LANES-1:0]      lane_enable,
  output logic                  ratio_enable,

  input  logic                  input_busy,
  input  logic                  store_busy,
  output logic                  status_busy
);

  localparam int                RESULT_SLOTS  = 4;
  localparam int                CONTEXT_DEPTH = 4;

  // Operand scale r = max(0, bitlen(PT) - 8)
  function automatic logic [PT_SCALE_W-1:0] pt_scale(input logic [PT_SUM_W-1:0] pt_sum);
    logic [PT_SCALE_W-1:0] scale;
    scale = '0;
    for (int position = OPERAND_W; position < PT_SUM_W; position++) begin
      if (pt_sum[position]) begin
        scale = PT_SCALE_W'(position - OPERAND_W + 1);
      end
    end
    return scale;
  endfunction

  // --------------------------------------------------------------------------
  // Pair-unit start
  // --------------------------------------------------------------------------
  // A jet enters the pair unit only with a result slot reserved for it, so a
  // stalled result port backs up into the store and never drops a jet. The
  // start leaves a register, because the store and the pair unit sit in the
  // north band and this unit in the south band.
  logic                         pair_start_q;
  logic                         start_ready;
  logic [2:0]                   credits_q;
  logic                         write_buffer_q;
  logic                         pair_buffer_q;
  logic                         words_pending_q;
  logic                         e2_pending_q;
  logic [1:0]                   buffer_used_q;
  logic [1:0]                   buffer_full_q;
  logic [1:0][4:0]              buffer_count_q;
  logic [1:0][PT_SCALE_W-1:0]   buffer_shift_q;

  assign start_ready       = jet_loaded & ~pair_start_q & (credits_q != 3'd0) & ~words_pending_q & ~e2_pending_q & ~buffer_used_q[write_buffer_q];
  assign pair_start        = pair_start_q;
  assign pair_start_buffer = write_buffer_q;
  assign pair_start_count  = jet_count;
  assign jet_start         = pair_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_start_q    <= 1'b0;
      credits_q       <= 3'(RESULT_SLOTS);
      write_buffer_q  <= 1'b0;
      pair_buffer_q   <= 1'b0;
      words_pending_q <= 1'b0;
      e2_pending_q    <= 1'b0;
    end else begin
      pair_start_q <= start_ready;
      credits_q    <= credits_q - 3'(pair_start) + 3'(result_sent);
      if (pair_start) begin
        write_buffer_q  <= ~write_buffer_q;
        pair_buffer_q   <= write_buffer_q;
        words_pending_q <= 1'b1;
        e2_pending_q    <= 1'b1;
      end else begin
        if (pair_words_done) begin
          words_pending_q <= 1'b0;
        end
        if (pair_e2_valid) begin
          e2_pending_q <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane start
  // --------------------------------------------------------------------------
  // The next jet is committed in the cycle of the current jet's last read
  // once all its words are in the other buffer, so the lanes read on
  // without a gap.
  logic                         read_buffer_q;
  logic                         reading_buffer_q;
  logic                         lanes_reading_q;
  logic                         next_full;
  logic                         lanes_free;
  logic                         lanes_finish;

  assign next_full           = buffer_full_q[read_buffer_q];
  assign lanes_free          = ~lanes_reading_q | lane_last_read[0];
  assign lanes_finish        = lanes_reading_q & lane_last_read[0];
  assign lane_start          = next_full & lanes_free;
  assign lane_start_buffer   = read_buffer_q;
  assign lane_start_count    = buffer_count_q[read_buffer_q];
  assign lane_start_pt_shift = buffer_shift_q[read_buffer_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buffer_q    <= 1'b0;
      reading_buffer_q <= 1'b0;
      lanes_reading_q  <= 1'b0;
    end else if (lane_start) begin
      read_buffer_q    <= ~read_buffer_q;
      reading_buffer_q <= read_buffer_q;
      lanes_reading_q  <= 1'b1;
    end else if (lane_last_read[0]) begin
      lanes_reading_q  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Table buffers
  // --------------------------------------------------------------------------
  // A buffer is in use from the pair-unit start that fills it up to the
  // lanes' last read of it. Full means all 60 words are written.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used_q <= '0;
      buffer_full_q <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pair_start && write_buffer_q == 1'(buffer)) begin
          buffer_used_q[buffer] <= 1'b1;
        end
        if (lanes_finish && reading_buffer_q == 1'(buffer)) begin
          buffer_used_q[buffer] <= 1'b0;
        end
        if (pair_words_done && pair_buffer_q == 1'(buffer)) begin
          buffer_full_q[buffer] <= 1'b1;
        end
        if (lane_start && read_buffer_q == 1'(buffer)) begin
          buffer_full_q[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      buffer_count_q[write_buffer_q] <= jet_count;
      buffer_shift_q[write_buffer_q] <= pt_scale(jet_pt_sum);
    end
  end

  // --------------------------------------------------------------------------
  // Context queue
  // --------------------------------------------------------------------------
  // Entry 0 is the oldest jet and feeds the ratio unit straight from its
  // registers. E2 belongs to the newest entry, because the next start waits
  // for it.
  typedef struct packed {
    logic [7:0]                 tag;
    logic [PT_SUM_W-1:0]        pt_sum;
    logic                       error;
    logic [E2_W-1:0]            e2;
  } context_t;

  logic [CONTEXT_DEPTH-1:0]     context_valid_q;
  context_t [CONTEXT_DEPTH-1:0] context_q;

  logic [CONTEXT_DEPTH:0]       valid_extended;
  context_t [CONTEXT_DEPTH:0]   context_extended;
  logic [CONTEXT_DEPTH-1:0]     shifted_valid;
  logic [CONTEXT_DEPTH:0]       shifted_extended;
  logic [CONTEXT_DEPTH-1:0]     push_here;
  logic [CONTEXT_DEPTH-1:0]     e2_here;
  logic                         context_pop;

  assign context_pop      = lane_e3_valid[0];
  assign valid_extended   = {1'b0, context_valid_q};
  assign context_extended = {context_t'(0), context_q};

  always_comb begin
    for (int entry = 0; entry < CONTEXT_DEPTH; entry++) begin
      shifted_valid[entry] = context_pop ? valid_extended[entry + 1] : valid_extended[entry];
    end
    for (int entry = 0; entry < CONTEXT_DEPTH; entry++) begin
      push_here[entry] = pair_start & ~shifted_valid[entry];
      if (entry > 0) begin
        push_here[entry] = push_here[entry] & shifted_valid[entry - 1];
      end
    end
  end

  assign shifted_extended = {1'b0, shifted_valid};

  always_comb begin
    for (int entry = 0; entry < CONTEXT_DEPTH; entry++) begin
      e2_here[entry] = pair_e2_valid & shifted_valid[entry] & ~shifted_extended[entry + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid_q <= '0;
    end else begin
      context_valid_q <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CONTEXT_DEPTH; entry++) begin
      if (context_pop) begin
        context_q[entry] <= context_extended[entry + 1];
      end
      if (push_here[entry]) begin
        context_q[entry].tag    <= jet_tag;
        context_q[entry].pt_sum <= jet_pt_sum;
        context_q[entry].error  <= jet_error;
      end
      if (e2_here[entry]) begin
        context_q[entry].e2     <= pair_e2;
      end
    end
  end

  assign ratio_in_valid  = lane_e3_valid[0];
  assign ratio_in_e2     = context_q[0].e2;
  assign ratio_in_pt_sum = context_q[0].pt_sum;
  assign ratio_in_tag    = context_q[0].tag;
  assign ratio_in_error  = context_q[0].error;

  // --------------------------------------------------------------------------
  // Clock-gate enables
  // --------------------------------------------------------------------------
  // Each enable rises in the cycle before the unit's first working edge.
  assign pair_enable  = pair_start | pair_load_valid | pair_busy;
  assign lane_enable  = {LANES{lane_start}} | lane_busy;
  assign ratio_enable = ratio_in_valid | ratio_busy;

  assign status_busy = input_busy | store_busy | (credits_q != 3'(RESULT_SLOTS));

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

  // The lanes never wait while the next jet's words are all written
  a_lanes_never_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (next_full && lanes_free) |-> lane_start);

  // Every slice ends exactly SLICE reads after its start, and the lanes stay
  // busy while the sequencer counts them as reading
  a_slice_length: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    lane_last_read[0] |-> $past(lane_start, SLICE));

  a_lanes_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    lanes_reading_q |-> lane_busy[0]);

  // Back to back, the first read of the next jet follows the last read
  a_no_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (lanes_finish && next_full) |=> lanes_reading_q);

  a_lanes_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (lane_last_read == {LANES{lane_last_read[0]}}) && (lane_e3_valid == {LANES{lane_e3_valid[0]}}));

  a_credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    credits_q <= 3'(RESULT_SLOTS));

  a_context_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    pair_start |-> (|push_here));

  a_context_e2: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    pair_e2_valid |-> e2_pending_q && (|e2_here));

  a_context_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ratio_in_valid |-> context_valid_q[0]);

  a_words_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    pair_words_done |-> words_pending_q);

endmodule
