// ============================================================================
// ecf_lane.sv  Triple lane with pair tables and E3 accumulate
// ============================================================================

module ecf_lane
  import ecf_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                   clk,
  input  logic                   table_clk,
  input  logic                   rst,

  input  logic                   table_write_enable,
  input  logic [6:0]             table_write_address,
  input  logic [63:0]            table_write_data,

  input  logic                   start,
  input  logic                   start_buffer,
  input  logic [4:0]             start_count,
  input  logic [PT_SCALE_W-1:0]  start_pt_shift,

  output logic                   busy,
  output logic                   last_read,
  output logic                   e3_valid,
  output logic [E3_W-1:0]        e3
);

  // --------------------------------------------------------------------------
  // Triple and pair numbering
  // --------------------------------------------------------------------------
  // Lexicographic triple number to {i, j, k}
  function automatic logic [11:0] triple_code(input int number);
    int          position;
    logic [11:0] code;
    position = 0;
    code     = '0;
    for (int i = 0; i < MAX_COUNT; i++) begin
      for (int j = i + 1; j < MAX_COUNT; j++) begin
        for (int k = j + 1; k < MAX_COUNT; k++) begin
          if (position == number) begin
            code = {4'(i), 4'(j), 4'(k)};
          end
          position++;
        end
      end
    end
    return code;
  endfunction

  // Pair (low, high) with low < high is number high*(high-1)/2 + low
  function automatic logic [6:0] pair_number(input logic [3:0] low, input logic [3:0] high);
    logic [7:0] base;
    base = 8'(high) * 8'(high - 4'd1);
    return base[7:1] + 7'(low);
  endfunction

  // N12: keep the 12 leading bits and return {shift, mantissa}
  function automatic logic [15:0] normalize(input logic [23:0] value);
    logic [3:0] shift;
    shift = 4'd0;
    for (int position = 12; position < 24; position++) begin
      if (value[position]) begin
        shift = 4'(position - 11);
      end
    end
    return {shift, 12'(value >> shift)};
  endfunction

  // pT operand: pT >> shift rounded half up, capped at 255
  function automatic logic [OPERAND_W-1:0] scale(input logic [PT_W-1:0] pt, input logic [PT_SCALE_W-1:0] shift);
    logic [PT_W:0] half;
    logic [PT_W:0] rounded;
    half    = (PT_W+1)'(1) << shift;
    rounded = ({1'b0, pt} + (half >> 1)) >> shift;
    return (rounded > (PT_W+1)'(255)) ? '1 : rounded[OPERAND_W-1:0];
  endfunction

  localparam int                 TABLES        = 3;
  localparam int                 FIRST_TRIPLE  = LANE_INDEX * SLICE;
  localparam int                 SLICE_END     = (FIRST_TRIPLE + SLICE < TRIPLES) ? FIRST_TRIPLE + SLICE : TRIPLES;
  localparam int                 SLICE_LENGTH  = SLICE_END - FIRST_TRIPLE;
  localparam int                 SLOT_W        = $clog2(SLICE + 1);
  localparam logic [11:0]        FIRST_CODE    = triple_code(FIRST_TRIPLE);
  localparam logic [3:0]         FIRST_I       = FIRST_CODE[11:8];
  localparam logic [3:0]         FIRST_J       = FIRST_CODE[7:4];
  localparam logic [3:0]         FIRST_K       = FIRST_CODE[3:0];
  localparam logic [6:0]         FIRST_PAIR_IJ = pair_number(FIRST_I, FIRST_J);
  localparam logic [6:0]         FIRST_PAIR_IK = pair_number(FIRST_I, FIRST_K);
  localparam logic [6:0]         FIRST_PAIR_JK = pair_number(FIRST_J, FIRST_K);
  localparam int                 RESULT_DELAY  = 9;
  localparam int                 MAX_EXPONENT  = 36;
  localparam int                 TERM_PRESHIFT = MAX_EXPONENT - TERM_SHIFT;

  // --------------------------------------------------------------------------
  // Triple counter and read addresses
  // --------------------------------------------------------------------------
  logic                          reading;
  logic                          read_enable;
  logic [SLOT_W-1:0]             slot;
  logic                          buffer;
  logic [4:0]                    count;
  logic [PT_SCALE_W-1:0]         pt_shift;
  logic [3:0]                    triple_i;
  logic [3:0]                    triple_j;
  logic [3:0]                    triple_k;
  logic [3:0]                    step_i;
  logic [3:0]                    step_j;
  logic [3:0]                    step_k;
  logic [TABLES-1:0][6:0]        step_pair;
  logic [TABLES-1:0][6:0]        first_pair;
  logic [TABLES-1:0][6:0]        read_address;
  logic [TABLES-1:0]             read_half;
  logic                          slot_next_last;
  logic                          slot_next_real;

  always_comb begin
    step_i = triple_i;
    step_j = triple_j;
    step_k = triple_k + 4'd1;
    if (triple_k == 4'(MAX_COUNT - 1)) begin
      step_j = triple_j + 4'd1;
      step_k = triple_j + 4'd2;
      if (triple_j == 4'(MAX_COUNT - 2)) begin
        step_i = triple_i + 4'd1;
        step_j = triple_i + 4'd2;
        step_k = triple_i + 4'd3;
      end
    end
  end

  assign step_pair[0]  = pair_number(step_i, step_j);
  assign step_pair[1]  = pair_number(step_i, step_k);
  assign step_pair[2]  = pair_number(step_j, step_k);
  assign first_pair[0] = FIRST_PAIR_IJ;
  assign first_pair[1] = FIRST_PAIR_IK;
  assign first_pair[2] = FIRST_PAIR_JK;

  // Slots past the end of the last lane's slice still take a cycle, without a read
  assign slot_next_last = (32'(slot) == SLICE - 2);
  assign slot_next_real = (32'(slot) < SLICE_LENGTH - 1);

  // A start in the last read wraps the counter, so the next slice reads without a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      last_read   <= 1'b0;
      read_enable <= 1'b0;
    end else if (start) begin
      reading     <= 1'b1;
      last_read   <= (SLICE == 1);
      read_enable <= (SLICE_LENGTH > 0);
    end else begin
      reading     <= reading && !last_read;
      last_read   <= reading && !last_read && slot_next_last;
      read_enable <= reading && !last_read && slot_next_real;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot     <= '0;
      buffer   <= start_buffer;
      count    <= start_count;
      pt_shift <= start_pt_shift;
      triple_i <= FIRST_I;
      triple_j <= FIRST_J;
      triple_k <= FIRST_K;
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        read_address[table_index] <= {start_buffer, first_pair[table_index][6:1]};
        read_half[table_index]    <= first_pair[table_index][0];
      end
    end else if (reading) begin
      slot     <= slot + SLOT_W'(1);
      triple_i <= step_i;
      triple_j <= step_j;
      triple_k <= step_k;
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        read_address[table_index] <= {buffer, step_pair[table_index][6:1]};
        read_half[table_index]    <= step_pair[table_index][0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair tables
  // --------------------------------------------------------------------------
  // Table 0 is read at pair (i,j), table 1 at (i,k), table 2 at (j,k)
  logic [TABLES-1:0][63:0]       read_data;

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : gen_table
    ecf_pair_table u_table (
      .write_clk     (table_clk),
      .write_enable  (table_write_enable),
      .write_address (table_write_address),
      .write_data    (table_write_data),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[table_index]),
      .read_data     (read_data[table_index])
    );
  end

  // --------------------------------------------------------------------------
  // Triple flags
  // --------------------------------------------------------------------------
  // Index n holds the flags of the triple whose data is in stage n
  logic [7:0]                    stage_valid;
  logic [7:0]                    stage_first;
  logic [7:0]                    stage_last;
  logic [1:0]                    stage_count_enable;
  logic [7:2]                    stage_accumulate_enable;
  logic [1:0][PT_SCALE_W-1:0]    stage_pt_shift;
  logic [TABLES-1:0]             data_half;
  logic                          count_enable;
  logic                          accumulate_enable;

  assign count_enable = read_enable && ({1'b0, triple_k} < count);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    stage_first             <= {stage_first[6:0], slot == '0};
    stage_last              <= {stage_last[6:0], last_read};
    stage_count_enable      <= {stage_count_enable[0], count_enable};
    stage_accumulate_enable <= {stage_accumulate_enable[6:2], accumulate_enable};
    stage_pt_shift          <= {stage_pt_shift[0], pt_shift};
    data_half               <= read_half;
  end

  // --------------------------------------------------------------------------
  // Stage 1: half-word select
  // --------------------------------------------------------------------------
  logic [TABLES-1:0][31:0]       entry;
  logic [DR2_W-1:0]              w_ij;
  logic [DR2_W-1:0]              w_ik;
  logic [DR2_W-1:0]              w_jk;
  logic [PT_W-1:0]               pt_i;
  logic [PT_W-1:0]               pt_j;
  logic [PT_W-1:0]               pt_k;

  // Entry fields: [31:20] w, [19:10] pT of the lower index, [9:0] pT of the higher
  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      entry[table_index] = data_half[table_index] ? read_data[table_index][63:32] : read_data[table_index][31:0];
    end
  end

  always_ff @(posedge clk) begin
    w_ij <= entry[0][31:20];
    w_ik <= entry[1][31:20];
    w_jk <= entry[2][31:20];
    pt_i <= entry[0][19:10];
    pt_j <= entry[0][9:0];
    pt_k <= entry[1][9:0];
  end

  // A triple counts only when all three constituents are present
  assign accumulate_enable = stage_valid[1] && stage_count_enable[1];

  // --------------------------------------------------------------------------
  // Stage 2: w_ij * w_ik, pT operands
  // --------------------------------------------------------------------------
  logic [23:0]                   product_a;
  logic [OPERAND_W-1:0]          a_i;
  logic [OPERAND_W-1:0]          a_j;
  logic [OPERAND_W-1:0]          a_k;
  logic [DR2_W-1:0]              w_jk_q2;

  always_ff @(posedge clk) begin
    product_a <= w_ij * w_ik;
    a_i       <= scale(pt_i, stage_pt_shift[1]);
    a_j       <= scale(pt_j, stage_pt_shift[1]);
    a_k       <= scale(pt_k, stage_pt_shift[1]);
    w_jk_q2   <= w_jk;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize A, a_i * a_j
  // --------------------------------------------------------------------------
  logic [11:0]                   mantissa_a;
  logic [3:0]                    exponent_a;
  logic [15:0]                   product_b;
  logic [OPERAND_W-1:0]          a_k_q3;
  logic [DR2_W-1:0]              w_jk_q3;

  always_ff @(posedge clk) begin
    {exponent_a, mantissa_a} <= normalize(product_a);
    product_b                <= a_i * a_j;
    a_k_q3                   <= a_k;
    w_jk_q3                  <= w_jk_q2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: C = mA * w_jk, D = B * a_k
  // --------------------------------------------------------------------------
  logic [23:0]                   product_c;
  logic [23:0]                   product_d;
  logic [3:0]                    exponent_a_q4;

  always_ff @(posedge clk) begin
    product_c     <= mantissa_a * w_jk_q3;
    product_d     <= product_b * a_k_q3;
    exponent_a_q4 <= exponent_a;
  end

  // --------------------------------------------------------------------------
  // Stage 5: normalize C and D
  // --------------------------------------------------------------------------
  logic [11:0]                   mantissa_c;
  logic [3:0]                    exponent_c;
  logic [11:0]                   mantissa_d;
  logic [3:0]                    exponent_d;
  logic [3:0]                    exponent_a_q5;

  always_ff @(posedge clk) begin
    {exponent_c, mantissa_c} <= normalize(product_c);
    {exponent_d, mantissa_d} <= normalize(product_d);
    exponent_a_q5            <= exponent_a_q4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: T = mC * mD and shift
  // --------------------------------------------------------------------------
  logic [23:0]                   product_t;
  logic [5:0]                    term_shift;

  // (T << e) >> 18 is taken as (T << 18) >> (36 - e), a single right shift
  always_ff @(posedge clk) begin
    product_t  <= mantissa_c * mantissa_d;
    term_shift <= 6'(MAX_EXPONENT) - 6'(exponent_a_q5) - 6'(exponent_c) - 6'(exponent_d);
  end

  // --------------------------------------------------------------------------
  // Stage 7: scaled term
  // --------------------------------------------------------------------------
  logic [E3_W-1:0]               term;

  // The pT scale keeps every term, and their sum, below 2^40
  always_ff @(posedge clk) begin
    term <= E3_W'({product_t, TERM_PRESHIFT'(0)} >> term_shift);
  end

  // --------------------------------------------------------------------------
  // Stage 8: E3 accumulate
  // --------------------------------------------------------------------------
  logic [E3_W-1:0]               e3_base;
  logic [E3_W-1:0]               e3_term;

  // The first triple of a slice clears the sum while the last sum is handed over
  assign e3_base = stage_first[7] ? '0 : e3;
  assign e3_term = stage_accumulate_enable[7] ? term : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3       <= '0;
      e3_valid <= 1'b0;
    end else begin
      if (stage_valid[7]) begin
        e3 <= e3_base + e3_term;
      end
      e3_valid <= stage_valid[7] && stage_last[7];
    end
  end

  assign busy = reading || (|stage_valid) || e3_valid;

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

  // Start only to an idle lane or in the last read of a slice
  a_start_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start |-> !reading || last_read);

  a_start_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start |-> start_count <= 5'(MAX_COUNT));

  // Back-to-back slices alternate buffers
  a_buffer_toggle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start && reading |-> start_buffer != buffer);

  // A started slice reads in every cycle up to its last read
  a_first_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    start |=> reading && slot == '0);

  a_no_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    reading && !last_read |=> reading);

  a_slice_length: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    last_read |-> reading && 32'(slot) == SLICE - 1);

  // E3 leaves a fixed time after the last read, never while a term of its own slice still arrives
  a_handover_delay: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    e3_valid |-> $past(last_read, RESULT_DELAY));

  a_handover_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    e3_valid |-> !stage_valid[7] || stage_first[7]);

  // The pair unit never writes the buffer being read
  a_buffer_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    read_enable && table_write_enable |-> read_address[0][6] != table_write_address[6]);

endmodule
