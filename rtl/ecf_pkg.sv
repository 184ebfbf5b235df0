// ============================================================================
// ecf_pkg.sv  Sizes, register map and defaults of the tile
// ============================================================================

package ecf_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES        = 6;
  localparam int TRIPLES      = 560;
  localparam int SLICE        = (TRIPLES + LANES - 1) / LANES;
  localparam int PAIRS        = 120;
  localparam int PAIR_WORDS   = 60;
  localparam int MAX_COUNT    = 16;
  localparam int QUEUE_JETS   = 16;
  localparam int PASS_WIDTH   = 320;
  localparam int SCAN_CHAINS  = 8;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int PT_W         = 10;
  localparam int ETA_W        = 8;
  localparam int PHI_W        = 8;
  localparam int DR2_W        = 12;
  localparam int PT_SUM_W     = 14;
  localparam int E2_W         = 40;
  localparam int E3_W         = 40;
  localparam int LOG_W        = 14;
  localparam int D2_W         = 10;
  localparam int TERM_SHIFT   = 18;
  localparam int D2_OFFSET    = TERM_SHIFT * 256;
  localparam int OPERAND_W    = 8;
  localparam int PT_SCALE_W   = 3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_JET_COUNT    = 8'h02;
  localparam logic [7:0] ADDR_RESULT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h04;
  localparam logic [7:0] ADDR_BIN_EDGE0    = 8'h08;
  localparam logic [7:0] ADDR_D2_THR0      = 8'h0C;
  localparam logic [7:0] ADDR_C2_THR0      = 8'h10;
  localparam logic [7:0] ADDR_DR2_CUT      = 8'h14;
  localparam logic [7:0] ADDR_AREA0        = 8'h20;

  localparam logic [31:0] BLOCK_ID         = 32'hECF0_0001;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------
  localparam logic [PT_SUM_W-1:0] BIN_EDGE0_RESET = 14'd200;
  localparam logic [PT_SUM_W-1:0] BIN_EDGE1_RESET = 14'd400;
  localparam logic [PT_SUM_W-1:0] BIN_EDGE2_RESET = 14'd800;
  localparam logic [D2_W-1:0]     D2_THR_RESET    = 10'sd16;

  // --------------------------------------------------------------------------
  // Stream fields
  // --------------------------------------------------------------------------
  localparam int HDR_BIT      = 31;
  localparam int COUNT_LSB    = 24;
  localparam int RHO_LSB      = 16;
  localparam int TAG_LSB      = 8;
  localparam int PT_LSB       = 16;
  localparam int ETA_LSB      = 8;
  localparam int PHI_LSB      = 0;

  // --------------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------------
  localparam int RES_TAG_LSB  = 24;
  localparam int RES_D2_LSB   = 14;
  localparam int RES_C2_LSB   = 4;
  localparam int RES_D2_PASS  = 3;
  localparam int RES_C2_PASS  = 2;
  localparam int RES_EMPTY    = 1;
  localparam int RES_ERROR    = 0;

endpackage
