// ============================================================================
// ecf_ratio.sv  D2 in the log domain, bin threshold, result word
// ============================================================================

module ecf_ratio
  import ecf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  input  logic [LANES-1:0][E3_W-1:0]     in_e3,
  input  logic [E2_W-1:0]                in_e2,
  input  logic [PT_SUM_W-1:0]            in_pt_sum,
  input  logic [7:0]                     in_tag,
  input  logic                           in_error,

  input  logic [2:0][PT_SUM_W-1:0]       bin_edge,
  input  logic [3:0][D2_W-1:0]           d2_threshold,

  output logic                           busy,
  output logic                           out_valid,
  output logic [31:0]                    out_result
);

  localparam int                     LD_W    = 17;
  localparam logic signed [LD_W-1:0] D2_HIGH = LD_W'(511);
  localparam logic signed [LD_W-1:0] D2_LOW  = LD_W'(-512);

  // Side data of stage k is held in index k
  logic [4:1]                        stage_valid;
  logic [4:1][7:0]                   stage_tag;
  logic [4:1]                        stage_error;
  logic [4:1]                        stage_empty;
  logic [4:1][D2_W-1:0]              stage_threshold;

  // --------------------------------------------------------------------------
  // Stage 1: E3 sum, pT bin, threshold
  // --------------------------------------------------------------------------
  logic [E3_W-1:0]                   e3_total;
  logic [E3_W-1:0]                   e3_sum_q;
  logic [2:0]                        above_edge;
  logic [1:0]                        pt_bin;
  logic [D2_W-1:0]                   threshold;
  logic                              e2_zero;

  // Lane partials are unsigned and their sum stays below 2^40
  always_comb begin
    e3_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      e3_total = e3_total + in_e3[lane];
    end
  end

  // Edges and thresholds are taken in the same cycle
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      above_edge[index] = in_pt_sum >= bin_edge[index];
    end
  end

  assign pt_bin    = 2'(above_edge[0]) + 2'(above_edge[1]) + 2'(above_edge[2]);
  assign threshold = d2_threshold[pt_bin];
  assign e2_zero   = (in_e2 == '0);

  always_ff @(posedge clk) begin
    e3_sum_q <= e3_total;
  end

  // --------------------------------------------------------------------------
  // Logarithms
  // --------------------------------------------------------------------------
  logic [LOG_W-1:0]                  e2_log;
  logic [LOG_W-1:0]                  pt_log;
  logic [LOG_W-1:0]                  e3_log;

  // E2 and pT enter a cycle ahead of E3 and are ready for stage 3
  ecf_log2 #(.WIDTH(E2_W)) u_e2_log (
    .clk       (clk),
    .value     (in_e2),
    .log_value (e2_log)
  );

  ecf_log2 #(.WIDTH(PT_SUM_W)) u_pt_log (
    .clk       (clk),
    .value     (in_pt_sum),
    .log_value (pt_log)
  );

  ecf_log2 #(.WIDTH(E3_W)) u_e3_log (
    .clk       (clk),
    .value     (e3_sum_q),
    .log_value (e3_log)
  );

  // --------------------------------------------------------------------------
  // Stage 2: E3 zero
  // --------------------------------------------------------------------------
  logic                              e3_zero;

  assign e3_zero = (e3_sum_q == '0);

  // --------------------------------------------------------------------------
  // Stage 3: pT and E2 terms with offset
  // --------------------------------------------------------------------------
  logic [LOG_W-9:0]                  pt_top_bit;
  logic [PT_SCALE_W-1:0]             pt_scale;
  logic signed [LD_W-1:0]            log_difference;
  logic signed [LD_W-1:0]            log_tail;
  logic signed [LD_W-1:0]            log_tail_q;

  // The lanes took pT operands scaled down by the same shift, which the offset puts back
  assign pt_top_bit     = pt_log[LOG_W-1:8];
  assign pt_scale       = (pt_top_bit > (LOG_W-8)'(OPERAND_W - 1)) ? PT_SCALE_W'(pt_top_bit - (LOG_W-8)'(OPERAND_W - 1)) : '0;
  assign log_difference = $signed(LD_W'(pt_log)) - $signed(LD_W'(e2_log)) + $signed(LD_W'({pt_scale, 8'd0}));
  assign log_tail       = LD_W'(D2_OFFSET + 3 * log_difference);

  always_ff @(posedge clk) begin
    log_tail_q <= log_tail;
  end

  // --------------------------------------------------------------------------
  // Stage 4: log D2, scale and clamp
  // --------------------------------------------------------------------------
  logic signed [LD_W-1:0]            log_sum;
  logic signed [LD_W-1:0]            log_scaled;
  logic [D2_W-1:0]                   d2_value;
  logic [D2_W-1:0]                   d2_q;

  assign log_sum    = $signed(LD_W'(e3_log)) + log_tail_q;
  assign log_scaled = log_sum >>> 3;

  always_comb begin
    d2_value = log_scaled[D2_W-1:0];
    if (log_scaled > D2_HIGH) begin
      d2_value = D2_HIGH[D2_W-1:0];
    end
    if (log_scaled < D2_LOW) begin
      d2_value = D2_LOW[D2_W-1:0];
    end
    if (stage_empty[3]) begin
      d2_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    d2_q <= d2_value;
  end

  // --------------------------------------------------------------------------
  // Side data delay
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage_tag       <= {stage_tag[3:1], in_tag};
    stage_error     <= {stage_error[3:1], in_error};
    stage_threshold <= {stage_threshold[3:1], threshold};
    stage_empty     <= {stage_empty[3:2], stage_empty[1] | e3_zero, e2_zero};
  end

  // Data registers carry no reset because the valid bits qualify them
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: threshold compare and result
  // --------------------------------------------------------------------------
  logic                              d2_pass;
  logic [D2_W-1:0]                   c2_value;
  logic                              c2_pass;
  logic [31:0]                       result_word;

  assign d2_pass = !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));

  // C2 fields stay zero in the base revision
  assign c2_value = '0;
  assign c2_pass  = 1'b0;

  always_comb begin
    result_word                         = '0;
    result_word[RES_TAG_LSB +: 8]       = stage_tag[4];
    result_word[RES_D2_LSB +: D2_W]     = d2_q;
    result_word[RES_C2_LSB +: D2_W]     = c2_value;
    result_word[RES_D2_PASS]            = d2_pass;
    result_word[RES_C2_PASS]            = c2_pass;
    result_word[RES_EMPTY]              = stage_empty[4];
    result_word[RES_ERROR]              = stage_error[4];
  end

  always_ff @(posedge clk) begin
    out_result <= result_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[4];
    end
  end

  // The clock must run until the last jet has left the output register
  assign busy = |stage_valid || out_valid;

endmodule
