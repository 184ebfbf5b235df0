diff -ruN a/rtl/ecf_pkg.sv b/rtl/ecf_pkg.sv
--- a/rtl/ecf_pkg.sv
+++ b/rtl/ecf_pkg.sv
@@ -45,6 +45,7 @@
   localparam logic [7:0] ADDR_JET_COUNT    = 8'h02;
   localparam logic [7:0] ADDR_RESULT_COUNT = 8'h03;
   localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h04;
+  localparam logic [7:0] ADDR_CONTROL      = 8'h05;
   localparam logic [7:0] ADDR_BIN_EDGE0    = 8'h08;
   localparam logic [7:0] ADDR_D2_THR0      = 8'h0C;
   localparam logic [7:0] ADDR_C2_THR0      = 8'h10;
diff -ruN a/rtl/ecf_ratio.sv b/rtl/ecf_ratio.sv
--- a/rtl/ecf_ratio.sv
+++ b/rtl/ecf_ratio.sv
@@ -17,6 +17,7 @@
 
   input  logic [2:0][PT_SUM_W-1:0]       bin_edge,
   input  logic [3:0][D2_W-1:0]           d2_threshold,
+  input  logic                           tag_enable,
   input  logic [3:0][D2_W-1:0]           c2_threshold,
 
   output logic                           busy,
@@ -206,8 +207,9 @@
   logic [31:0]                       result_word;
 
   // A jet with error set never passes
-  assign d2_pass = !stage_error[4] && !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
-  assign c2_pass = !stage_error[4] && !stage_empty[4] && ($signed(c2_q) < $signed(stage_c2_threshold[4]));
+  // While TAG_ENABLE is 0 no result passes
+  assign d2_pass = tag_enable && !stage_error[4] && !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
+  assign c2_pass = tag_enable && !stage_error[4] && !stage_empty[4] && ($signed(c2_q) < $signed(stage_c2_threshold[4]));
 
   always_comb begin
     result_word                         = '0;
diff -ruN a/rtl/ecf_regs.sv b/rtl/ecf_regs.sv
--- a/rtl/ecf_regs.sv
+++ b/rtl/ecf_regs.sv
@@ -21,6 +21,7 @@
   input  logic                          malformed_jet,
   input  logic                          stray_beat,
 
+  output logic                          tag_enable,
   output logic [2:0][PT_SUM_W-1:0]      bin_edge,
   output logic [3:0][D2_W-1:0]          d2_threshold,
   output logic [3:0][D2_W-1:0]          c2_threshold,
@@ -117,6 +118,19 @@
   end
 
   // --------------------------------------------------------------------------
+  // Control
+  // --------------------------------------------------------------------------
+  // TAG_ENABLE, bit 0 of CONTROL, is set by a reset of the core. The other
+  // bits are not stored and read 0.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tag_enable <= 1'b1;
+    end else if (write_enable && access_address == ADDR_CONTROL) begin
+      tag_enable <= access_write_data[0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read multiplexer
   // --------------------------------------------------------------------------
   // AREA0 to AREA15 take the whole block 0x20 to 0x2F and are decoded in the
@@ -128,6 +142,7 @@
       ADDR_JET_COUNT        : access_read_data = jet_count;
       ADDR_RESULT_COUNT     : access_read_data = result_count;
       ADDR_ERROR_COUNT      : access_read_data = {stray_count, malformed_count};
+      ADDR_CONTROL          : access_read_data = {31'd0, tag_enable};
       ADDR_BIN_EDGE0        : access_read_data = 32'(bin_edge[0]);
       ADDR_BIN_EDGE0 + 8'd1 : access_read_data = 32'(bin_edge[1]);
       ADDR_BIN_EDGE0 + 8'd2 : access_read_data = 32'(bin_edge[2]);
diff -ruN a/rtl/ecf_tile.sv b/rtl/ecf_tile.sv
--- a/rtl/ecf_tile.sv
+++ b/rtl/ecf_tile.sv
@@ -283,6 +283,7 @@
   logic [31:0]                   ratio_out_result;
   logic [2:0][PT_SUM_W-1:0]      bin_edge;
   logic [3:0][D2_W-1:0]          d2_threshold;
+  logic                          tag_enable;
   logic [3:0][D2_W-1:0]          c2_threshold;
   logic [DR2_W-1:0]              dr2_cut;
 
@@ -298,6 +299,7 @@
     .bin_edge     (bin_edge),
     .d2_threshold (d2_threshold),
     .c2_threshold (c2_threshold),
+    .tag_enable   (tag_enable),
     .busy         (ratio_busy),
     .out_valid    (ratio_out_valid),
     .out_result   (ratio_out_result)
@@ -404,6 +406,7 @@
     .result_sent       (result_sent),
     .malformed_jet     (malformed_jet),
     .stray_beat        (stray_beat),
+    .tag_enable        (tag_enable),
     .bin_edge          (bin_edge),
     .d2_threshold      (d2_threshold),
     .c2_threshold      (c2_threshold),
