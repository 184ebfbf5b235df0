// ============================================================================
// ecf_ref_pkg.sv  Reference arithmetic and stimulus for the testbench
// ============================================================================

package ecf_ref_pkg;

  // ==========================================================================
  // Types and register defaults
  // ==========================================================================

  localparam int unsigned MAX_CONSTITUENTS = 16;
  localparam int unsigned TERM_SHIFT       = 18;

  localparam logic [31:0] ID_BASE          = 32'hECF0_0001;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_JET_COUNT    = 8'h02;
  localparam logic [7:0] ADDR_RESULT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h04;
  localparam logic [7:0] ADDR_BIN_EDGE0    = 8'h08;
  localparam logic [7:0] ADDR_D2_THR0      = 8'h0C;

  typedef struct packed {
    logic [15:0][9:0] pt;
    logic [15:0][7:0] eta;
    logic [15:0][7:0] phi;
    logic [4:0]       count;
    logic [7:0]       tag;
    logic             error;
  } jet_t;

  typedef struct packed {
    logic [2:0][13:0] bin_edge;
    logic [3:0][9:0]  d2_threshold;
  } limits_t;

  localparam limits_t DEFAULT_LIMITS = '{
    bin_edge:     {14'd800, 14'd400, 14'd200},
    d2_threshold: {10'd16, 10'd16, 10'd16, 10'd16}
  };

  typedef struct packed {
    longint unsigned e2;
    longint unsigned e3;
    int unsigned     pt_sum;
    int unsigned     pt_shift;
  } sums_t;

  // ==========================================================================
  // Bit helpers
  // ==========================================================================

  function automatic int unsigned bit_length(longint unsigned value);
    int unsigned length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  // Keep the 12 leading bits, truncating, and return the shift
  function automatic void normalize12(input longint unsigned value, output longint unsigned mantissa,
                                      output int unsigned shift);
    if (value < 4096) begin
      mantissa = value;
      shift    = 0;
    end else begin
      shift    = bit_length(value) - 12;
      mantissa = value >> shift;
    end
  endfunction

  // ==========================================================================
  // Pair distance with phi wrap
  // ==========================================================================

  function automatic int unsigned pair_distance(logic [7:0] eta_i, logic [7:0] eta_j,
                                                logic [7:0] phi_i, logic [7:0] phi_j);
    int         delta_eta;
    int         delta_phi;
    int         squared;
    logic [7:0] phi_difference;

    delta_eta      = int'($signed(eta_i)) - int'($signed(eta_j));
    phi_difference = phi_i - phi_j;
    delta_phi      = int'($signed(phi_difference));
    squared        = delta_eta * delta_eta + delta_phi * delta_phi;
    return (squared > 4095) ? 4095 : squared;
  endfunction

  // ==========================================================================
  // E2, pT sum and E3
  // ==========================================================================

  // The 8-bit pT operand is rounded half up at the jet's own scale and capped
  function automatic longint unsigned scaled_pt(logic [9:0] pt, int unsigned shift);
    longint unsigned scaled;
    scaled = (longint'(pt) + ((64'd1 << shift) >> 1)) >> shift;
    return (scaled > 255) ? 255 : scaled;
  endfunction

  function automatic sums_t jet_sums(jet_t jet);
    sums_t           sums;
    int unsigned     n;
    int unsigned     w_ij, w_ik, w_jk;
    longint unsigned a_i, a_j, a_k;
    longint unsigned product_a, product_b, product_c, product_d, product_t;
    longint unsigned mantissa_a, mantissa_c, mantissa_d;
    int unsigned     shift_a, shift_c, shift_d;

    n    = jet.count;
    sums = '0;

    for (int c = 0; c < n; c++)
      sums.pt_sum += jet.pt[c];
    sums.pt_shift = (bit_length(sums.pt_sum) > 8) ? bit_length(sums.pt_sum) - 8 : 0;

    for (int j = 1; j < n; j++)
      for (int i = 0; i < j; i++)
        sums.e2 += longint'(jet.pt[i]) * longint'(jet.pt[j]) *
                   pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]);

    for (int i = 0; i < n; i++)
      for (int j = i + 1; j < n; j++)
        for (int k = j + 1; k < n; k++) begin
          w_ij = pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]);
          w_ik = pair_distance(jet.eta[i], jet.eta[k], jet.phi[i], jet.phi[k]);
          w_jk = pair_distance(jet.eta[j], jet.eta[k], jet.phi[j], jet.phi[k]);
          a_i  = scaled_pt(jet.pt[i], sums.pt_shift);
          a_j  = scaled_pt(jet.pt[j], sums.pt_shift);
          a_k  = scaled_pt(jet.pt[k], sums.pt_shift);

          product_a = longint'(w_ij) * w_ik;
          product_b = a_i * a_j;
          normalize12(product_a, mantissa_a, shift_a);
          product_d = product_b * a_k;
          product_c = mantissa_a * w_jk;
          normalize12(product_d, mantissa_d, shift_d);
          normalize12(product_c, mantissa_c, shift_c);
          product_t = mantissa_c * mantissa_d;
          sums.e3  += (product_t << (shift_a + shift_c + shift_d)) >> TERM_SHIFT;
        end

    return sums;
  endfunction

  // ==========================================================================
  // Table log2 and the result word
  // ==========================================================================

  function automatic int log2_fraction(int unsigned m);
    real exact;
    exact = 256.0 * $ln(1.0 + real'(m) / 128.0) / $ln(2.0);
    return int'($floor(exact + 0.5));
  endfunction

  function automatic int table_log2(longint unsigned value);
    int unsigned leading;
    int unsigned m;
    if (value == 0)
      return 0;
    leading = bit_length(value) - 1;
    m       = int'(((value << 7) >> leading) & 127);
    return 256 * int'(leading) + log2_fraction(m);
  endfunction

  function automatic logic [31:0] result_word(jet_t jet, sums_t sums, limits_t limits);
    bit          empty;
    bit          pass;
    int          log_d2;
    int          d2;
    int          threshold;
    int unsigned bin;

    empty  = (sums.e2 == 0) || (sums.e3 == 0);
    log_d2 = table_log2(sums.e3) + (int'(TERM_SHIFT) + 3 * int'(sums.pt_shift)) * 256 +
             3 * table_log2(sums.pt_sum) - 3 * table_log2(sums.e2);
    d2     = log_d2 >>> 3;
    if (d2 < -512)
      d2 = -512;
    if (d2 > 511)
      d2 = 511;
    if (empty)
      d2 = 0;

    bin = 0;
    for (int edge_index = 0; edge_index < 3; edge_index++)
      if (sums.pt_sum >= limits.bin_edge[edge_index])
        bin++;
    threshold = int'($signed(limits.d2_threshold[bin]));
    pass      = !empty && (d2 < threshold);

    return {jet.tag, d2[9:0], 10'd0, pass, 1'b0, empty, jet.error};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  typedef enum int {
    STREAM_JET,
    STREAM_BEAT,
    STREAM_READY,
    STREAM_PASS,
    STREAM_REGISTER,
    STREAM_PATTERN,
    STREAM_NOISE
  } stream_t;

  // One xorshift64* state per process keeps the stimulus identical in every simulator
  longint unsigned random_state [7];

  function automatic longint unsigned random_next(stream_t stream);
    longint unsigned state;
    state  = random_state[stream];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    random_state[stream] = state;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic void random_seed(stream_t stream, int unsigned seed, int unsigned salt);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ (longint'(salt) << 3) ^ longint'(stream);
    if (state == 0)
      state = 1;
    random_state[stream] = state;
    repeat (4)
      void'(random_next(stream));
  endfunction

  function automatic int random_range(stream_t stream, int low, int high);
    longint unsigned draw;
    draw = random_next(stream) >> 16;
    return low + int'(draw % longint'(high - low + 1));
  endfunction

  function automatic bit random_chance(stream_t stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // ==========================================================================
  // Jet shapes
  // ==========================================================================

  typedef enum int {
    SHAPE_REALISTIC,
    SHAPE_UNIFORM,
    SHAPE_EXTREME,
    SHAPE_COLLINEAR,
    SHAPE_TWO_HARD,
    SHAPE_WIDE,
    SHAPE_NEEDLE
  } shape_t;

  function automatic logic [7:0] clip_eta(int value);
    if (value < -128)
      value = -128;
    if (value > 127)
      value = 127;
    return value[7:0];
  endfunction

  function automatic jet_t make_jet(stream_t stream, input int count, input shape_t shape,
                                    input int pt_scale);
    jet_t jet;
    int   axis_eta;
    int   axis_phi;
    int   spread;
    int   pt;

    jet       = '0;
    jet.count = 5'(count);
    jet.tag   = 8'(random_next(stream));
    axis_eta  = random_range(stream, -100, (shape == SHAPE_NEEDLE) ? 40 : 100);
    axis_phi  = random_range(stream, 0, 255);
    spread    = random_range(stream, 4, 40);
    pt        = random_range(stream, pt_scale / 2, pt_scale);

    for (int c = 0; c < MAX_CONSTITUENTS; c++) begin
      case (shape)
        SHAPE_REALISTIC, SHAPE_WIDE: begin
          if (shape == SHAPE_WIDE)
            spread = 120;
          jet.pt[c]  = (pt > 1023) ? 10'd1023 : (pt < 1) ? 10'd1 : 10'(pt);
          jet.eta[c] = clip_eta(axis_eta + random_range(stream, -spread, spread));
          jet.phi[c] = 8'(axis_phi + random_range(stream, -spread, spread));
          pt         = pt * random_range(stream, 55, 97) / 100;
        end
        SHAPE_UNIFORM: begin
          jet.pt[c]  = 10'(random_next(stream));
          jet.eta[c] = 8'(random_next(stream));
          jet.phi[c] = 8'(random_next(stream));
        end
        SHAPE_EXTREME: begin
          jet.pt[c]  = 10'd1023;
          jet.eta[c] = c[0] ? 8'h80 : 8'h7F;
          jet.phi[c] = c[1] ? 8'h00 : 8'h80;
        end
        SHAPE_COLLINEAR: begin
          jet.pt[c]  = 10'(random_range(stream, 1, 1023));
          jet.eta[c] = 8'(axis_eta);
          jet.phi[c] = 8'(axis_phi);
        end
        SHAPE_TWO_HARD: begin
          jet.pt[c]  = (c < 2) ? 10'(random_range(stream, 1, 1023)) : 10'd0;
          jet.eta[c] = clip_eta(axis_eta + random_range(stream, -30, 30));
          jet.phi[c] = 8'(axis_phi + random_range(stream, -30, 30));
        end
        default: begin
          // Two hard constituents far apart and a soft one beside the second: D2 falls below the clamp
          jet.pt[c]  = (c == 0) ? 10'd1006 : (c == 1) ? 10'd1002 : (c == 2) ? 10'd11 : 10'd0;
          jet.eta[c] = (c == 0) ? clip_eta(axis_eta + 73) : clip_eta(axis_eta);
          jet.phi[c] = (c == 1) ? 8'(axis_phi) : 8'(axis_phi + 1);
        end
      endcase
    end
    return jet;
  endfunction

  // ==========================================================================
  // Single triples
  // ==========================================================================

  // Triple t of the lexicographic order, as {i, j, k}
  function automatic void triple_indices(input int number, output int i, output int j, output int k);
    int position = 0;
    for (int first = 0; first < MAX_CONSTITUENTS; first++)
      for (int second = first + 1; second < MAX_CONSTITUENTS; second++)
        for (int third = second + 1; third < MAX_CONSTITUENTS; third++) begin
          if (position == number) begin
            i = first;
            j = second;
            k = third;
          end
          position++;
        end
  endfunction

  // Only constituents i, j and k carry pT, so E3 is the term of triple t
  // alone and every bit of its product shows in d2
  function automatic jet_t triple_jet(stream_t stream, input int number);
    jet_t jet;
    int   i, j, k;
    int   spreads[7]   = '{1, 2, 2, 3, 5, 12, 40};
    int   pt_limits[3] = '{15, 255, 1023};
    int   spread;
    int   axis_eta;
    int   axis_phi;

    triple_indices(number, i, j, k);
    jet       = '0;
    jet.count = 5'(random_range(stream, k + 1, MAX_CONSTITUENTS));
    jet.tag   = 8'(random_next(stream));
    spread    = spreads[random_range(stream, 0, 6)];
    axis_eta  = random_range(stream, -80, 80);
    axis_phi  = random_range(stream, 0, 255);
    for (int c = 0; c < MAX_CONSTITUENTS; c++) begin
      jet.eta[c] = clip_eta(axis_eta + random_range(stream, -spread, spread));
      jet.phi[c] = 8'(axis_phi + random_range(stream, -spread, spread));
      if (c == i || c == j || c == k)
        jet.pt[c] = 10'(random_range(stream, 1, pt_limits[random_range(stream, 0, 2)]));
    end
    return jet;
  endfunction

  // ==========================================================================
  // Beat encoding
  // ==========================================================================

  function automatic logic [31:0] header_beat(stream_t stream, input int count, input logic [7:0] tag);
    logic [31:0] noise;
    noise = 32'(random_next(stream));
    return {1'b1, noise[30:29], 5'(count), noise[23:16], tag, noise[7:0]};
  endfunction

  function automatic logic [31:0] constituent_beat(stream_t stream, input jet_t jet, input int c);
    logic [4:0] noise;
    noise = 5'(random_next(stream));
    return {1'b0, noise, jet.pt[c], jet.eta[c], jet.phi[c]};
  endfunction

endpackage
