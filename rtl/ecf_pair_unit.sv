// ============================================================================
// ecf_pair_unit.sv  Constituent file, pair engines, E2 and table writes
// ============================================================================

module ecf_pair_unit
  import ecf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load_valid,
  input  logic [3:0]             load_index,
  input  logic [PT_W-1:0]        load_pt,
  input  logic [ETA_W-1:0]       load_eta,
  input  logic [PHI_W-1:0]       load_phi,

  input  logic                   start,
  input  logic                   start_buffer,
  input  logic [4:0]             start_count,

  output logic                   busy,
  output logic                   file_free,
  output logic                   words_done,
  output logic                   e2_valid,
  output logic [E2_W-1:0]        e2,

  output logic                   table_write_enable,
  output logic [6:0]             table_write_address,
  output logic [63:0]            table_write_data
);

  localparam int                 ENGINES   = 2;
  localparam int                 WORD_W    = 6;
  localparam logic [WORD_W-1:0]  LAST_WORD = WORD_W'(PAIR_WORDS - 1);

  // --------------------------------------------------------------------------
  // Constituent file
  // --------------------------------------------------------------------------
  logic [PT_W-1:0]               pt_file  [MAX_COUNT];
  logic [ETA_W-1:0]              eta_file [MAX_COUNT];
  logic [PHI_W-1:0]              phi_file [MAX_COUNT];

  always_ff @(posedge clk) begin
    if (load_valid) begin
      pt_file[load_index]  <= load_pt;
      eta_file[load_index] <= load_eta;
      phi_file[load_index] <= load_phi;
    end
  end

  // --------------------------------------------------------------------------
  // Pair walk
  // --------------------------------------------------------------------------
  logic                          reading;
  logic                          last_word;
  logic [WORD_W-1:0]             word;
  logic                          buffer;
  logic [4:0]                    count;
  logic [ENGINES-1:0][3:0]       index_i;
  logic [ENGINES-1:0][3:0]       index_j;
  logic [ENGINES-1:0][3:0]       step_i;
  logic [ENGINES-1:0][3:0]       step_j;
  logic [ENGINES-1:0]            count_enable;

  assign last_word = (word == LAST_WORD);

  // Each engine steps two places in pair order, so engine e keeps p mod 2 = e
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      step_i[engine] = index_i[engine] + 4'd2;
      step_j[engine] = index_j[engine];
      if (index_j[engine] - index_i[engine] == 4'd2) begin
        step_i[engine] = 4'd0;
        step_j[engine] = index_j[engine] + 4'd1;
      end
      if (index_j[engine] - index_i[engine] == 4'd1) begin
        step_i[engine] = 4'd1;
        step_j[engine] = index_j[engine] + 4'd1;
      end
      count_enable[engine] = {1'b0, index_j[engine]} < count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (last_word) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word       <= '0;
      buffer     <= start_buffer;
      count      <= start_count;
      index_i[0] <= 4'd0;
      index_j[0] <= 4'd1;
      index_i[1] <= 4'd0;
      index_j[1] <= 4'd2;
    end else if (reading) begin
      word       <= word + WORD_W'(1);
      index_i    <= step_i;
      index_j    <= step_j;
    end
  end

  // The file is read for the last time in the cycle of the last word
  assign file_free = !reading || last_word;

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  logic [ENGINES-1:0][DR2_W-1:0] pair_w;
  logic [ENGINES-1:0][PT_W-1:0]  pair_pt_i;
  logic [ENGINES-1:0][PT_W-1:0]  pair_pt_j;
  logic [ENGINES-1:0][31:0]      pair_term;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    ecf_pair_engine u_engine (
      .clk       (clk),
      .pt_i      (pt_file[index_i[engine]]),
      .eta_i     (eta_file[index_i[engine]]),
      .phi_i     (phi_file[index_i[engine]]),
      .pt_j      (pt_file[index_j[engine]]),
      .eta_j     (eta_file[index_j[engine]]),
      .phi_j     (phi_file[index_j[engine]]),
      .pair_w    (pair_w[engine]),
      .pair_pt_i (pair_pt_i[engine]),
      .pair_pt_j (pair_pt_j[engine]),
      .pair_term (pair_term[engine])
    );
  end

  // --------------------------------------------------------------------------
  // Control pipeline beside the engines
  // --------------------------------------------------------------------------
  // Index k holds the flags of the pair word in engine stage k
  logic [5:1]                    stage_valid;
  logic [5:1]                    stage_first;
  logic [5:1]                    stage_last;
  logic [3:1]                    stage_buffer;
  logic [3:1][WORD_W-1:0]        stage_word;
  logic [3:1][ENGINES-1:0]       stage_count_enable;
  logic [5:4][ENGINES-1:0]       stage_accumulate_enable;
  logic [ENGINES-1:0]            accumulate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    stage_first             <= {stage_first[4:1], word == '0};
    stage_last              <= {stage_last[4:1], last_word};
    stage_buffer            <= {stage_buffer[2:1], buffer};
    stage_word              <= {stage_word[2:1], word};
    stage_count_enable      <= {stage_count_enable[2:1], count_enable};
    stage_accumulate_enable <= {stage_accumulate_enable[4], accumulate_enable};
  end

  // A pair counts only when both of its constituents are present
  assign accumulate_enable = stage_valid[3] ? stage_count_enable[3] : '0;

  // --------------------------------------------------------------------------
  // Table write bus
  // --------------------------------------------------------------------------
  assign table_write_enable  = stage_valid[3];
  assign table_write_address = {stage_buffer[3], stage_word[3]};
  assign table_write_data    = {pair_w[1], pair_pt_i[1], pair_pt_j[1],
                                pair_w[0], pair_pt_i[0], pair_pt_j[0]};
  assign words_done          = stage_valid[3] && stage_last[3];

  // --------------------------------------------------------------------------
  // E2 accumulate
  // --------------------------------------------------------------------------
  logic [32:0]                   word_sum;
  logic [32:0]                   word_sum_q;
  logic                          sum_valid;
  logic                          sum_first;
  logic                          sum_last;
  logic [E2_W-1:0]               e2_base;

  assign word_sum = (stage_accumulate_enable[5][0] ? 33'(pair_term[0]) : 33'd0)
                  + (stage_accumulate_enable[5][1] ? 33'(pair_term[1]) : 33'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    word_sum_q <= word_sum;
    sum_first  <= stage_first[5];
    sum_last   <= stage_last[5];
  end

  // The first word of a jet clears the sum, so jets may follow without a gap
  assign e2_base = sum_first ? '0 : e2;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2       <= '0;
      e2_valid <= 1'b0;
    end else begin
      if (sum_valid) begin
        e2 <= e2_base + E2_W'(word_sum_q);
      end
      e2_valid <= sum_valid && sum_last;
    end
  end

  assign busy = reading || (|stage_valid) || sum_valid || e2_valid;

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------
  // Registers start unknown, so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The file must not change while the engines still read it
  a_load_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    load_valid |-> file_free);

  a_start_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start |-> file_free);

  a_start_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start |-> start_count <= 5'(MAX_COUNT));

endmodule
