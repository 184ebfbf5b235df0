// ============================================================================
// ecf_pair_engine.sv  Pair distance, pT product and E2 term
// ============================================================================

module ecf_pair_engine
  import ecf_pkg::*;
(
  input  logic                   clk,

  input  logic [PT_W-1:0]        pt_i,
  input  logic [ETA_W-1:0]       eta_i,
  input  logic [PHI_W-1:0]       phi_i,
  input  logic [PT_W-1:0]        pt_j,
  input  logic [ETA_W-1:0]       eta_j,
  input  logic [PHI_W-1:0]       phi_j,

  output logic [DR2_W-1:0]       pair_w,
  output logic [PT_W-1:0]        pair_pt_i,
  output logic [PT_W-1:0]        pair_pt_j,
  output logic [31:0]            pair_term
);

  // dphi^2 is at most 2^14, so 15 bits hold it
  localparam int                 ETA_SQUARE_W = 2 * ETA_W + 1;
  localparam int                 PHI_SQUARE_W = 2 * PHI_W - 1;
  localparam logic [DR2_W-1:0]   W_MAX        = '1;

  // --------------------------------------------------------------------------
  // Stage 1: differences
  // --------------------------------------------------------------------------
  logic signed [ETA_W:0]         eta_difference;
  logic signed [PHI_W-1:0]       phi_difference;
  logic signed [ETA_W:0]         eta_difference_q;
  logic signed [PHI_W-1:0]       phi_difference_q;
  logic [PT_W-1:0]               pt_i_q1;
  logic [PT_W-1:0]               pt_j_q1;

  // The 8-bit phi difference wraps modulo one turn
  assign eta_difference = $signed({eta_i[ETA_W-1], eta_i}) - $signed({eta_j[ETA_W-1], eta_j});
  assign phi_difference = $signed(phi_i - phi_j);

  always_ff @(posedge clk) begin
    eta_difference_q <= eta_difference;
    phi_difference_q <= phi_difference;
    pt_i_q1          <= pt_i;
    pt_j_q1          <= pt_j;
  end

  // --------------------------------------------------------------------------
  // Stage 2: squares and pT product
  // --------------------------------------------------------------------------
  logic signed [ETA_SQUARE_W:0]  eta_square;
  logic signed [PHI_SQUARE_W:0]  phi_square;
  logic [ETA_SQUARE_W-1:0]       eta_square_q;
  logic [PHI_SQUARE_W-1:0]       phi_square_q;
  logic [2*PT_W-1:0]             pt_product;
  logic [2*PT_W-1:0]             pt_product_q2;
  logic [PT_W-1:0]               pt_i_q2;
  logic [PT_W-1:0]               pt_j_q2;

  assign eta_square = eta_difference_q * eta_difference_q;
  assign phi_square = phi_difference_q * phi_difference_q;
  assign pt_product = pt_i_q1 * pt_j_q1;

  always_ff @(posedge clk) begin
    eta_square_q  <= eta_square[ETA_SQUARE_W-1:0];
    phi_square_q  <= phi_square[PHI_SQUARE_W-1:0];
    pt_product_q2 <= pt_product;
    pt_i_q2       <= pt_i_q1;
    pt_j_q2       <= pt_j_q1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: dR^2 saturated to 12 bits
  // --------------------------------------------------------------------------
  logic [ETA_SQUARE_W-1:0]       distance;
  logic [DR2_W-1:0]              distance_saturated;
  logic [2*PT_W-1:0]             pt_product_q3;

  assign distance           = eta_square_q + ETA_SQUARE_W'(phi_square_q);
  assign distance_saturated = (|distance[ETA_SQUARE_W-1:DR2_W]) ? W_MAX : distance[DR2_W-1:0];

  always_ff @(posedge clk) begin
    pair_w        <= distance_saturated;
    pair_pt_i     <= pt_i_q2;
    pair_pt_j     <= pt_j_q2;
    pt_product_q3 <= pt_product_q2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: E2 term in two halves of w
  // --------------------------------------------------------------------------
  localparam int                 W_HALF = DR2_W / 2;

  logic [2*PT_W+W_HALF-1:0]      term_high;
  logic [2*PT_W+W_HALF-1:0]      term_low;

  // A 20 x 12 product does not fit one cycle, so its two halves are added in the next
  always_ff @(posedge clk) begin
    term_high <= pt_product_q3 * pair_w[DR2_W-1:W_HALF];
    term_low  <= pt_product_q3 * pair_w[W_HALF-1:0];
  end

  // --------------------------------------------------------------------------
  // Stage 5: E2 term
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pair_term <= {term_high, W_HALF'(0)} + 32'(term_low);
  end

endmodule
