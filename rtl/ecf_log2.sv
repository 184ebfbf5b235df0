// ============================================================================
// ecf_log2.sv  Table base-2 logarithm in 1/256 steps
// ============================================================================

module ecf_log2
  import ecf_pkg::*;
#(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [LOG_W-1:0] log_value
);

  localparam int POSITION_W = $clog2(WIDTH);

  // --------------------------------------------------------------------------
  // Fraction table
  // --------------------------------------------------------------------------
  // round(256 * log2(1 + mantissa / 128)), half up
  function automatic logic [7:0] frac_table(input logic [6:0] mantissa_bits);
    case (mantissa_bits)
      7'd0  : frac_table = 8'd0;
      7'd1  : frac_table = 8'd3;
      7'd2  : frac_table = 8'd6;
      7'd3  : frac_table = 8'd9;
      7'd4  : frac_table = 8'd11;
      7'd5  : frac_table = 8'd14;
      7'd6  : frac_table = 8'd17;
      7'd7  : frac_table = 8'd20;
      7'd8  : frac_table = 8'd22;
      7'd9  : frac_table = 8'd25;
      7'd10 : frac_table = 8'd28;
      7'd11 : frac_table = 8'd30;
      7'd12 : frac_table = 8'd33;
      7'd13 : frac_table = 8'd36;
      7'd14 : frac_table = 8'd38;
      7'd15 : frac_table = 8'd41;
      7'd16 : frac_table = 8'd44;
      7'd17 : frac_table = 8'd46;
      7'd18 : frac_table = 8'd49;
      7'd19 : frac_table = 8'd51;
      7'd20 : frac_table = 8'd54;
      7'd21 : frac_table = 8'd56;
      7'd22 : frac_table = 8'd59;
      7'd23 : frac_table = 8'd61;
      7'd24 : frac_table = 8'd63;
      7'd25 : frac_table = 8'd66;
      7'd26 : frac_table = 8'd68;
      7'd27 : frac_table = 8'd71;
      7'd28 : frac_table = 8'd73;
      7'd29 : frac_table = 8'd75;
      7'd30 : frac_table = 8'd78;
      7'd31 : frac_table = 8'd80;
      7'd32 : frac_table = 8'd82;
      7'd33 : frac_table = 8'd85;
      7'd34 : frac_table = 8'd87;
      7'd35 : frac_table = 8'd89;
      7'd36 : frac_table = 8'd92;
      7'd37 : frac_table = 8'd94;
      7'd38 : frac_table = 8'd96;
      7'd39 : frac_table = 8'd98;
      7'd40 : frac_table = 8'd100;
      7'd41 : frac_table = 8'd103;
      7'd42 : frac_table = 8'd105;
      7'd43 : frac_table = 8'd107;
      7'd44 : frac_table = 8'd109;
      7'd45 : frac_table = 8'd111;
      7'd46 : frac_table = 8'd113;
      7'd47 : frac_table = 8'd116;
      7'd48 : frac_table = 8'd118;
      7'd49 : frac_table = 8'd120;
      7'd50 : frac_table = 8'd122;
      7'd51 : frac_table = 8'd124;
      7'd52 : frac_table = 8'd126;
      7'd53 : frac_table = 8'd128;
      7'd54 : frac_table = 8'd130;
      7'd55 : frac_table = 8'd132;
      7'd56 : frac_table = 8'd134;
      7'd57 : frac_table = 8'd136;
      7'd58 : frac_table = 8'd138;
      7'd59 : frac_table = 8'd140;
      7'd60 : frac_table = 8'd142;
      7'd61 : frac_table = 8'd144;
      7'd62 : frac_table = 8'd146;
      7'd63 : frac_table = 8'd148;
      7'd64 : frac_table = 8'd150;
      7'd65 : frac_table = 8'd152;
      7'd66 : frac_table = 8'd154;
      7'd67 : frac_table = 8'd155;
      7'd68 : frac_table = 8'd157;
      7'd69 : frac_table = 8'd159;
      7'd70 : frac_table = 8'd161;
      7'd71 : frac_table = 8'd163;
      7'd72 : frac_table = 8'd165;
      7'd73 : frac_table = 8'd167;
      7'd74 : frac_table = 8'd169;
      7'd75 : frac_table = 8'd170;
      7'd76 : frac_table = 8'd172;
      7'd77 : frac_table = 8'd174;
      7'd78 : frac_table = 8'd176;
      7'd79 : frac_table = 8'd178;
      7'd80 : frac_table = 8'd179;
      7'd81 : frac_table = 8'd181;
      7'd82 : frac_table = 8'd183;
      7'd83 : frac_table = 8'd185;
      7'd84 : frac_table = 8'd186;
      7'd85 : frac_table = 8'd188;
      7'd86 : frac_table = 8'd190;
      7'd87 : frac_table = 8'd192;
      7'd88 : frac_table = 8'd193;
      7'd89 : frac_table = 8'd195;
      7'd90 : frac_table = 8'd197;
      7'd91 : frac_table = 8'd198;
      7'd92 : frac_table = 8'd200;
      7'd93 : frac_table = 8'd202;
      7'd94 : frac_table = 8'd203;
      7'd95 : frac_table = 8'd205;
      7'd96 : frac_table = 8'd207;
      7'd97 : frac_table = 8'd208;
      7'd98 : frac_table = 8'd210;
      7'd99 : frac_table = 8'd212;
      7'd100: frac_table = 8'd213;
      7'd101: frac_table = 8'd215;
      7'd102: frac_table = 8'd216;
      7'd103: frac_table = 8'd218;
      7'd104: frac_table = 8'd220;
      7'd105: frac_table = 8'd221;
      7'd106: frac_table = 8'd223;
      7'd107: frac_table = 8'd224;
      7'd108: frac_table = 8'd226;
      7'd109: frac_table = 8'd228;
      7'd110: frac_table = 8'd229;
      7'd111: frac_table = 8'd231;
      7'd112: frac_table = 8'd232;
      7'd113: frac_table = 8'd234;
      7'd114: frac_table = 8'd235;
      7'd115: frac_table = 8'd237;
      7'd116: frac_table = 8'd238;
      7'd117: frac_table = 8'd240;
      7'd118: frac_table = 8'd241;
      7'd119: frac_table = 8'd243;
      7'd120: frac_table = 8'd244;
      7'd121: frac_table = 8'd246;
      7'd122: frac_table = 8'd247;
      7'd123: frac_table = 8'd249;
      7'd124: frac_table = 8'd250;
      7'd125: frac_table = 8'd252;
      7'd126: frac_table = 8'd253;
      7'd127: frac_table = 8'd255;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: leading one and mantissa
  // --------------------------------------------------------------------------
  logic [POSITION_W-1:0] position;
  logic [WIDTH+6:0]      padded;
  logic [6:0]            mantissa;
  logic [POSITION_W-1:0] position_q;
  logic [6:0]            mantissa_q;

  always_comb begin
    position = '0;
    for (int index = 1; index < WIDTH; index++) begin
      if (value[index]) begin
        position = POSITION_W'(index);
      end
    end
  end

  // Below 128 the zeros shifted in from the right fill the mantissa
  assign padded   = {value, 7'd0};
  assign mantissa = 7'(padded >> position);

  always_ff @(posedge clk) begin
    position_q <= position;
    mantissa_q <= mantissa;
  end

  // --------------------------------------------------------------------------
  // Stage 2: table
  // --------------------------------------------------------------------------
  logic [POSITION_W-1:0] position_out;
  logic [7:0]            fraction_out;

  always_ff @(posedge clk) begin
    position_out <= position_q;
    fraction_out <= frac_table(mantissa_q);
  end

  assign log_value = LOG_W'({position_out, fraction_out});

endmodule
