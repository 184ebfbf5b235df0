diff -ruN a/rtl/ecf_input.sv b/rtl/ecf_input.sv
--- a/rtl/ecf_input.sv
+++ b/rtl/ecf_input.sv
@@ -15,6 +15,8 @@
   input  logic [4:0]            store_queued,
   input  logic                  file_available,
 
+  input  logic [AREAS-1:0][AREA_W-1:0] area,
+
   output logic                  open_valid,
   output logic [7:0]            open_tag,
   output logic [7:0]            open_rho,
@@ -85,7 +87,7 @@
   logic [4:0]                   received_q;
   logic                         over_q;
   logic                         bypass_q;
-  logic [PT_SUM_W-1:0]          pt_sum_q;
+  logic [7:0]                   rho_q;
 
   logic                         header_beat;
   logic                         member_beat;
@@ -95,7 +97,6 @@
   logic                         count_over;
   logic                         count_zero;
   logic                         bypass_allowed;
-  logic [PT_SUM_W-1:0]          pt_sum_next;
 
   assign header_beat = beat_valid_q & beat_header;
   assign member_beat = beat_valid_q & ~beat_header & jet_open_q;
@@ -104,7 +105,6 @@
   assign early_close = header_beat & jet_open_q;
   assign count_over  = beat_count > 5'(MAX_COUNT);
   assign count_zero  = beat_count == 5'd0;
-  assign pt_sum_next = pt_sum_q + PT_SUM_W'(beat_pt);
 
   // A jet goes straight into the pair unit's register file only when nothing
   // is ahead of it, either in the store or in this unit's open register.
@@ -120,22 +120,36 @@
       received_q <= '0;
       over_q     <= 1'b0;
       bypass_q   <= 1'b0;
-      pt_sum_q   <= '0;
+      rho_q      <= '0;
     end else if (header_beat) begin
       jet_open_q <= ~count_zero;
       expected_q <= count_over ? 5'(MAX_COUNT) : beat_count;
       received_q <= '0;
       over_q     <= count_over;
       bypass_q   <= bypass_allowed;
-      pt_sum_q   <= '0;
+      rho_q      <= beat_rho;
     end else if (member_beat) begin
       jet_open_q <= ~last_member;
       received_q <= received_q + 5'd1;
-      pt_sum_q   <= pt_sum_next;
     end
   end
 
   // --------------------------------------------------------------------------
+  // Area correction
+  // --------------------------------------------------------------------------
+  localparam int                AREA_INDEX_W = $clog2(AREAS);
+
+  logic [AREA_W-1:0]            beat_area;
+  logic [2*AREA_W-1:0]          correction;
+  logic [PT_W-1:0]              correction_q;
+  logic [PT_W-1:0]              member_pt_q;
+
+  // The product is registered and subtracted in the next cycle, because the
+  // area read, the multiply and the subtract together do not fit one stage.
+  assign beat_area  = area[beat_eta[ETA_W-1 -: AREA_INDEX_W]];
+  assign correction = rho_q * beat_area;
+
+  // --------------------------------------------------------------------------
   // Store events
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
@@ -157,15 +171,38 @@
     open_bypass  <= bypass_allowed;
     close_count  <= early_close ? received_q : expected_q;
     close_error  <= early_close | over_q;
-    close_pt_sum <= early_close ? pt_sum_q : pt_sum_next;
     write_bypass <= bypass_q;
     write_index  <= received_q[3:0];
-    write_pt     <= beat_pt;
+    member_pt_q  <= beat_pt;
+    correction_q <= PT_W'(correction >> AREA_SHIFT);
     write_eta    <= beat_eta;
     write_phi    <= beat_phi;
   end
 
   // --------------------------------------------------------------------------
+  // Corrected pT and pT sum
+  // --------------------------------------------------------------------------
+  // The sum is taken over the corrected store writes. A close sees it
+  // complete, because a last member is written in the close cycle and an
+  // early close comes with no write.
+  logic [PT_SUM_W-1:0]          pt_sum_q;
+  logic [PT_SUM_W-1:0]          pt_sum_next;
+
+  assign write_pt     = (member_pt_q > correction_q) ? member_pt_q - correction_q : '0;
+  assign pt_sum_next  = pt_sum_q + (write_valid ? PT_SUM_W'(write_pt) : '0);
+  assign close_pt_sum = pt_sum_next;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pt_sum_q <= '0;
+    end else if (open_valid) begin
+      pt_sum_q <= '0;
+    end else if (write_valid) begin
+      pt_sum_q <= pt_sum_next;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Counter pulses
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
diff -ruN a/rtl/ecf_lane.sv b/rtl/ecf_lane.sv
--- a/rtl/ecf_lane.sv
+++ b/rtl/ecf_lane.sv
@@ -19,6 +19,7 @@
   input  logic                   start_buffer,
   input  logic [4:0]             start_count,
   input  logic [PT_SCALE_W-1:0]  start_pt_shift,
+  input  logic [DR2_W-1:0]       start_cut,
 
   output logic                   busy,
   output logic                   last_read,
@@ -101,6 +102,7 @@
   logic                          buffer;
   logic [4:0]                    count;
   logic [PT_SCALE_W-1:0]         pt_shift;
+  logic [DR2_W-1:0]              cut;
   logic [3:0]                    triple_i;
   logic [3:0]                    triple_j;
   logic [3:0]                    triple_k;
@@ -163,6 +165,7 @@
       buffer   <= start_buffer;
       count    <= start_count;
       pt_shift <= start_pt_shift;
+      cut      <= start_cut;
       triple_i <= FIRST_I;
       triple_j <= FIRST_J;
       triple_k <= FIRST_K;
@@ -212,7 +215,9 @@
   logic [7:2]                    stage_accumulate_enable;
   logic [1:0][PT_SCALE_W-1:0]    stage_pt_shift;
   logic [TABLES-1:0]             data_half;
+  logic [DR2_W-1:0]              stage_cut;
   logic                          count_enable;
+  logic                          within_cut;
   logic                          accumulate_enable;
 
   assign count_enable = read_enable && ({1'b0, triple_k} < count);
@@ -234,6 +239,15 @@
     data_half               <= read_half;
   end
 
+  // The cut of stage 1 changes with the first triple of a slice, because a
+  // start in the last read renews the cut while that slice's last triples
+  // are still on their way to stage 1.
+  always_ff @(posedge clk) begin
+    if (stage_first[0]) begin
+      stage_cut <= cut;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Stage 1: half-word select
   // --------------------------------------------------------------------------
@@ -261,8 +275,10 @@
     pt_k <= entry[1][9:0];
   end
 
-  // A triple counts only when all three constituents are present
-  assign accumulate_enable = stage_valid[1] && stage_count_enable[1];
+  // A triple counts only when all three constituents are present and all
+  // three distances lie within the cut
+  assign within_cut        = (w_ij <= stage_cut) && (w_ik <= stage_cut) && (w_jk <= stage_cut);
+  assign accumulate_enable = stage_valid[1] && stage_count_enable[1] && within_cut;
 
   // --------------------------------------------------------------------------
   // Stage 2: w_ij * w_ik, pT operands
diff -ruN a/rtl/ecf_pair_unit.sv b/rtl/ecf_pair_unit.sv
--- a/rtl/ecf_pair_unit.sv
+++ b/rtl/ecf_pair_unit.sv
@@ -17,6 +17,7 @@
   input  logic                   start,
   input  logic                   start_buffer,
   input  logic [4:0]             start_count,
+  input  logic [DR2_W-1:0]       start_cut,
 
   output logic                   busy,
   output logic                   file_free,
@@ -56,6 +57,7 @@
   logic [WORD_W-1:0]             word;
   logic                          buffer;
   logic [4:0]                    count;
+  logic [DR2_W-1:0]              cut;
   logic [ENGINES-1:0][3:0]       index_i;
   logic [ENGINES-1:0][3:0]       index_j;
   logic [ENGINES-1:0][3:0]       step_i;
@@ -96,6 +98,7 @@
       word       <= '0;
       buffer     <= start_buffer;
       count      <= start_count;
+      cut        <= start_cut;
       index_i[0] <= 4'd0;
       index_j[0] <= 4'd1;
       index_i[1] <= 4'd0;
@@ -145,6 +148,7 @@
   logic [3:1][WORD_W-1:0]        stage_word;
   logic [3:1][ENGINES-1:0]       stage_count_enable;
   logic [5:4][ENGINES-1:0]       stage_accumulate_enable;
+  logic [ENGINES-1:0]            within_cut;
   logic [ENGINES-1:0]            accumulate_enable;
 
   always_ff @(posedge clk) begin
@@ -164,8 +168,16 @@
     stage_accumulate_enable <= {stage_accumulate_enable[4], accumulate_enable};
   end
 
-  // A pair counts only when both of its constituents are present
-  assign accumulate_enable = stage_valid[3] ? stage_count_enable[3] : '0;
+  // A pair counts only when both of its constituents are present and it
+  // lies within the cut. The cut holds for the whole jet, because the next
+  // start waits for this jet's E2.
+  always_comb begin
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      within_cut[engine] = pair_w[engine] <= cut;
+    end
+  end
+
+  assign accumulate_enable = stage_valid[3] ? (stage_count_enable[3] & within_cut) : '0;
 
   // --------------------------------------------------------------------------
   // Table write bus
diff -ruN a/rtl/ecf_pkg.sv b/rtl/ecf_pkg.sv
--- a/rtl/ecf_pkg.sv
+++ b/rtl/ecf_pkg.sv
@@ -33,6 +33,9 @@
   localparam int D2_OFFSET    = TERM_SHIFT * 256;
   localparam int OPERAND_W    = 8;
   localparam int PT_SCALE_W   = 3;
+  localparam int AREA_W       = 8;
+  localparam int AREAS        = 16;
+  localparam int AREA_SHIFT   = 6;
 
   // --------------------------------------------------------------------------
   // Register map
@@ -48,7 +51,7 @@
   localparam logic [7:0] ADDR_DR2_CUT      = 8'h14;
   localparam logic [7:0] ADDR_AREA0        = 8'h20;
 
-  localparam logic [31:0] BLOCK_ID         = 32'hECF0_0001;
+  localparam logic [31:0] BLOCK_ID         = 32'hECF0_0002;
 
   // --------------------------------------------------------------------------
   // Reset values
@@ -57,6 +60,9 @@
   localparam logic [PT_SUM_W-1:0] BIN_EDGE1_RESET = 14'd400;
   localparam logic [PT_SUM_W-1:0] BIN_EDGE2_RESET = 14'd800;
   localparam logic [D2_W-1:0]     D2_THR_RESET    = 10'sd16;
+  localparam logic [D2_W-1:0]     C2_THR_RESET    = 10'sd16;
+  localparam logic [DR2_W-1:0]    DR2_CUT_RESET   = 12'd4095;
+  localparam logic [AREA_W-1:0]   AREA_RESET      = 8'd0;
 
   // --------------------------------------------------------------------------
   // Stream fields
diff -ruN a/rtl/ecf_ratio.sv b/rtl/ecf_ratio.sv
--- a/rtl/ecf_ratio.sv
+++ b/rtl/ecf_ratio.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// ecf_ratio.sv  D2 in the log domain, bin threshold, result word
+// ecf_ratio.sv  D2 and C2 in the log domain, thresholds, result word
 // ============================================================================
 
 module ecf_ratio
@@ -17,6 +17,7 @@
 
   input  logic [2:0][PT_SUM_W-1:0]       bin_edge,
   input  logic [3:0][D2_W-1:0]           d2_threshold,
+  input  logic [3:0][D2_W-1:0]           c2_threshold,
 
   output logic                           busy,
   output logic                           out_valid,
@@ -33,15 +34,17 @@
   logic [4:1]                        stage_error;
   logic [4:1]                        stage_empty;
   logic [4:1][D2_W-1:0]              stage_threshold;
+  logic [4:1][D2_W-1:0]              stage_c2_threshold;
 
   // --------------------------------------------------------------------------
-  // Stage 1: E3 sum, pT bin, threshold
+  // Stage 1: E3 sum, pT bin, thresholds
   // --------------------------------------------------------------------------
   logic [E3_W-1:0]                   e3_total;
   logic [E3_W-1:0]                   e3_sum_q;
   logic [2:0]                        above_edge;
   logic [1:0]                        pt_bin;
   logic [D2_W-1:0]                   threshold;
+  logic [D2_W-1:0]                   c2_bin_threshold;
   logic                              e2_zero;
 
   // Lane partials are unsigned and their sum stays below 2^40
@@ -59,9 +62,10 @@
     end
   end
 
-  assign pt_bin    = 2'(above_edge[0]) + 2'(above_edge[1]) + 2'(above_edge[2]);
-  assign threshold = d2_threshold[pt_bin];
-  assign e2_zero   = (in_e2 == '0);
+  assign pt_bin           = 2'(above_edge[0]) + 2'(above_edge[1]) + 2'(above_edge[2]);
+  assign threshold        = d2_threshold[pt_bin];
+  assign c2_bin_threshold = c2_threshold[pt_bin];
+  assign e2_zero          = (in_e2 == '0);
 
   always_ff @(posedge clk) begin
     e3_sum_q <= e3_total;
@@ -108,6 +112,8 @@
   logic signed [LD_W-1:0]            log_difference;
   logic signed [LD_W-1:0]            log_tail;
   logic signed [LD_W-1:0]            log_tail_q;
+  logic signed [LD_W-1:0]            c2_tail;
+  logic signed [LD_W-1:0]            c2_tail_q;
 
   // The lanes took pT operands scaled down by the same shift, which the offset puts back
   assign pt_top_bit     = pt_log[LOG_W-1:8];
@@ -115,17 +121,25 @@
   assign log_difference = $signed(LD_W'(pt_log)) - $signed(LD_W'(e2_log)) + $signed(LD_W'({pt_scale, 8'd0}));
   assign log_tail       = LD_W'(D2_OFFSET + 3 * log_difference);
 
+  // C2 takes E2 twice and pT once, with the same offset as D2
+  assign c2_tail        = LD_W'(D2_OFFSET) + log_difference + $signed(LD_W'({pt_scale, 9'd0})) - $signed(LD_W'(e2_log));
+
   always_ff @(posedge clk) begin
     log_tail_q <= log_tail;
+    c2_tail_q  <= c2_tail;
   end
 
   // --------------------------------------------------------------------------
-  // Stage 4: log D2, scale and clamp
+  // Stage 4: log D2 and log C2, scale and clamp
   // --------------------------------------------------------------------------
   logic signed [LD_W-1:0]            log_sum;
   logic signed [LD_W-1:0]            log_scaled;
   logic [D2_W-1:0]                   d2_value;
   logic [D2_W-1:0]                   d2_q;
+  logic signed [LD_W-1:0]            c2_sum;
+  logic signed [LD_W-1:0]            c2_scaled;
+  logic [D2_W-1:0]                   c2_value;
+  logic [D2_W-1:0]                   c2_q;
 
   assign log_sum    = $signed(LD_W'(e3_log)) + log_tail_q;
   assign log_scaled = log_sum >>> 3;
@@ -143,18 +157,36 @@
     end
   end
 
+  assign c2_sum    = $signed(LD_W'(e3_log)) + c2_tail_q;
+  assign c2_scaled = c2_sum >>> 3;
+
+  always_comb begin
+    c2_value = c2_scaled[D2_W-1:0];
+    if (c2_scaled > D2_HIGH) begin
+      c2_value = D2_HIGH[D2_W-1:0];
+    end
+    if (c2_scaled < D2_LOW) begin
+      c2_value = D2_LOW[D2_W-1:0];
+    end
+    if (stage_empty[3]) begin
+      c2_value = '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     d2_q <= d2_value;
+    c2_q <= c2_value;
   end
 
   // --------------------------------------------------------------------------
   // Side data delay
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
-    stage_tag       <= {stage_tag[3:1], in_tag};
-    stage_error     <= {stage_error[3:1], in_error};
-    stage_threshold <= {stage_threshold[3:1], threshold};
-    stage_empty     <= {stage_empty[3:2], stage_empty[1] | e3_zero, e2_zero};
+    stage_tag          <= {stage_tag[3:1], in_tag};
+    stage_error        <= {stage_error[3:1], in_error};
+    stage_threshold    <= {stage_threshold[3:1], threshold};
+    stage_c2_threshold <= {stage_c2_threshold[3:1], c2_bin_threshold};
+    stage_empty        <= {stage_empty[3:2], stage_empty[1] | e3_zero, e2_zero};
   end
 
   // Data registers carry no reset because the valid bits qualify them
@@ -170,21 +202,17 @@
   // Stage 5: threshold compare and result
   // --------------------------------------------------------------------------
   logic                              d2_pass;
-  logic [D2_W-1:0]                   c2_value;
   logic                              c2_pass;
   logic [31:0]                       result_word;
 
   assign d2_pass = !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
-
-  // C2 fields stay zero in the base revision
-  assign c2_value = '0;
-  assign c2_pass  = 1'b0;
+  assign c2_pass = !stage_empty[4] && ($signed(c2_q) < $signed(stage_c2_threshold[4]));
 
   always_comb begin
     result_word                         = '0;
     result_word[RES_TAG_LSB +: 8]       = stage_tag[4];
     result_word[RES_D2_LSB +: D2_W]     = d2_q;
-    result_word[RES_C2_LSB +: D2_W]     = c2_value;
+    result_word[RES_C2_LSB +: D2_W]     = c2_q;
     result_word[RES_D2_PASS]            = d2_pass;
     result_word[RES_C2_PASS]            = c2_pass;
     result_word[RES_EMPTY]              = stage_empty[4];
diff -ruN a/rtl/ecf_regs.sv b/rtl/ecf_regs.sv
--- a/rtl/ecf_regs.sv
+++ b/rtl/ecf_regs.sv
@@ -22,7 +22,10 @@
   input  logic                          stray_beat,
 
   output logic [2:0][PT_SUM_W-1:0]      bin_edge,
-  output logic [3:0][D2_W-1:0]          d2_threshold
+  output logic [3:0][D2_W-1:0]          d2_threshold,
+  output logic [3:0][D2_W-1:0]          c2_threshold,
+  output logic [DR2_W-1:0]              dr2_cut,
+  output logic [AREAS-1:0][AREA_W-1:0]  area
 );
 
   // --------------------------------------------------------------------------
@@ -85,9 +88,39 @@
   end
 
   // --------------------------------------------------------------------------
+  // Pileup settings
+  // --------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dr2_cut <= DR2_CUT_RESET;
+      for (int index = 0; index < 4; index++) begin
+        c2_threshold[index] <= C2_THR_RESET;
+      end
+      for (int index = 0; index < AREAS; index++) begin
+        area[index] <= AREA_RESET;
+      end
+    end else if (write_enable) begin
+      if (access_address == ADDR_DR2_CUT) begin
+        dr2_cut <= access_write_data[DR2_W-1:0];
+      end
+      for (int index = 0; index < 4; index++) begin
+        if (access_address == ADDR_C2_THR0 + 8'(index)) begin
+          c2_threshold[index] <= access_write_data[D2_W-1:0];
+        end
+      end
+      for (int index = 0; index < AREAS; index++) begin
+        if (access_address == ADDR_AREA0 + 8'(index)) begin
+          area[index] <= access_write_data[AREA_W-1:0];
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read multiplexer
   // --------------------------------------------------------------------------
-  // The pileup revision's addresses fall to the default and read 0 here.
+  // AREA0 to AREA15 take the whole block 0x20 to 0x2F and are decoded in the
+  // default arm
   always_comb begin
     case (access_address)
       ADDR_ID               : access_read_data = BLOCK_ID;
@@ -102,7 +135,12 @@
       ADDR_D2_THR0 + 8'd1   : access_read_data = 32'(d2_threshold[1]);
       ADDR_D2_THR0 + 8'd2   : access_read_data = 32'(d2_threshold[2]);
       ADDR_D2_THR0 + 8'd3   : access_read_data = 32'(d2_threshold[3]);
-      default               : access_read_data = 32'd0;
+      ADDR_C2_THR0          : access_read_data = 32'(c2_threshold[0]);
+      ADDR_C2_THR0 + 8'd1   : access_read_data = 32'(c2_threshold[1]);
+      ADDR_C2_THR0 + 8'd2   : access_read_data = 32'(c2_threshold[2]);
+      ADDR_C2_THR0 + 8'd3   : access_read_data = 32'(c2_threshold[3]);
+      ADDR_DR2_CUT          : access_read_data = 32'(dr2_cut);
+      default               : access_read_data = (access_address[7:4] == ADDR_AREA0[7:4]) ? 32'(area[access_address[3:0]]) : 32'd0;
     endcase
   end
 
diff -ruN a/rtl/ecf_sequencer.sv b/rtl/ecf_sequencer.sv
--- a/rtl/ecf_sequencer.sv
+++ b/rtl/ecf_sequencer.sv
@@ -18,6 +18,7 @@
   output logic                  pair_start,
   output logic                  pair_start_buffer,
   output logic [4:0]            pair_start_count,
+  output logic [DR2_W-1:0]      pair_start_cut,
   input  logic                  pair_load_valid,
   input  logic                  pair_busy,
   input  logic                  pair_words_done,
@@ -28,6 +29,7 @@
   output logic                  lane_start_buffer,
   output logic [4:0]            lane_start_count,
   output logic [PT_SCALE_W-1:0] lane_start_pt_shift,
+  output logic [DR2_W-1:0]      lane_start_cut,
   input  logic [LANES-1:0]      lane_busy,
   input  logic [LANES-1:0]      lane_last_read,
   input  logic [LANES-1:0]      lane_e3_valid,
@@ -41,6 +43,8 @@
 
   input  logic                  result_sent,
 
+  input  logic [DR2_W-1:0]      dr2_cut,
+
   output logic                  pair_enable,
   output logic [LANES-1:0]      lane_enable,
   output logic                  ratio_enable,
@@ -83,11 +87,13 @@
   logic [1:0]                   buffer_full_q;
   logic [1:0][4:0]              buffer_count_q;
   logic [1:0][PT_SCALE_W-1:0]   buffer_shift_q;
+  logic [1:0][DR2_W-1:0]        buffer_cut_q;
 
   assign start_ready       = jet_loaded & ~pair_start_q & (credits_q != 3'd0) & ~words_pending_q & ~e2_pending_q & ~buffer_used_q[write_buffer_q];
   assign pair_start        = pair_start_q;
   assign pair_start_buffer = write_buffer_q;
   assign pair_start_count  = jet_count;
+  assign pair_start_cut    = dr2_cut;
   assign jet_start         = pair_start;
 
   always_ff @(posedge clk) begin
@@ -137,6 +143,7 @@
   assign lane_start_buffer   = read_buffer_q;
   assign lane_start_count    = buffer_count_q[read_buffer_q];
   assign lane_start_pt_shift = buffer_shift_q[read_buffer_q];
+  assign lane_start_cut      = buffer_cut_q[read_buffer_q];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -179,10 +186,12 @@
     end
   end
 
+  // The pair unit takes the cut at the same edge, so E2 and E3 use one cut
   always_ff @(posedge clk) begin
     if (pair_start) begin
       buffer_count_q[write_buffer_q] <= jet_count;
       buffer_shift_q[write_buffer_q] <= pt_scale(jet_pt_sum);
+      buffer_cut_q[write_buffer_q]   <= dr2_cut;
     end
   end
 
diff -ruN a/rtl/ecf_tile.sv b/rtl/ecf_tile.sv
--- a/rtl/ecf_tile.sv
+++ b/rtl/ecf_tile.sv
@@ -111,6 +111,7 @@
   logic                          jet_accepted;
   logic                          malformed_jet;
   logic                          stray_beat;
+  logic [AREAS-1:0][AREA_W-1:0]  area;
 
   ecf_input u_input (
     .clk            (clk),
@@ -120,6 +121,7 @@
     .jet_in_ready   (jet_in_ready),
     .store_queued   (store_queued),
     .file_available (file_available),
+    .area           (area),
     .open_valid     (open_valid),
     .open_tag       (open_tag),
     .open_rho       (open_rho),
@@ -195,6 +197,7 @@
   logic                          pair_start;
   logic                          pair_start_buffer;
   logic [4:0]                    pair_start_count;
+  logic [DR2_W-1:0]              pair_start_cut;
   logic                          pair_busy;
   logic                          words_done;
   logic                          e2_valid;
@@ -214,6 +217,7 @@
     .start               (pair_start),
     .start_buffer        (pair_start_buffer),
     .start_count         (pair_start_count),
+    .start_cut           (pair_start_cut),
     .busy                (pair_busy),
     .file_free           (file_free),
     .words_done          (words_done),
@@ -231,6 +235,7 @@
   logic                          lane_start_buffer;
   logic [4:0]                    lane_start_count;
   logic [PT_SCALE_W-1:0]         lane_start_pt_shift;
+  logic [DR2_W-1:0]              lane_start_cut;
   logic [LANES-1:0]              lane_busy;
   logic [LANES-1:0]              lane_last_read;
   logic [LANES-1:0]              lane_e3_valid;
@@ -257,6 +262,7 @@
       .start_buffer        (lane_start_buffer),
       .start_count         (lane_start_count),
       .start_pt_shift      (lane_start_pt_shift),
+      .start_cut           (lane_start_cut),
       .busy                (lane_busy[lane]),
       .last_read           (lane_last_read[lane]),
       .e3_valid            (lane_e3_valid[lane]),
@@ -277,6 +283,8 @@
   logic [31:0]                   ratio_out_result;
   logic [2:0][PT_SUM_W-1:0]      bin_edge;
   logic [3:0][D2_W-1:0]          d2_threshold;
+  logic [3:0][D2_W-1:0]          c2_threshold;
+  logic [DR2_W-1:0]              dr2_cut;
 
   ecf_ratio u_ratio (
     .clk          (ratio_clk),
@@ -289,6 +297,7 @@
     .in_error     (ratio_in_error),
     .bin_edge     (bin_edge),
     .d2_threshold (d2_threshold),
+    .c2_threshold (c2_threshold),
     .busy         (ratio_busy),
     .out_valid    (ratio_out_valid),
     .out_result   (ratio_out_result)
@@ -324,6 +333,7 @@
     .pair_start          (pair_start),
     .pair_start_buffer   (pair_start_buffer),
     .pair_start_count    (pair_start_count),
+    .pair_start_cut      (pair_start_cut),
     .pair_load_valid     (load_valid),
     .pair_busy           (pair_busy),
     .pair_words_done     (words_done),
@@ -333,6 +343,7 @@
     .lane_start_buffer   (lane_start_buffer),
     .lane_start_count    (lane_start_count),
     .lane_start_pt_shift (lane_start_pt_shift),
+    .lane_start_cut      (lane_start_cut),
     .lane_busy           (lane_busy),
     .lane_last_read      (lane_last_read),
     .lane_e3_valid       (lane_e3_valid),
@@ -343,6 +354,7 @@
     .ratio_in_error      (ratio_in_error),
     .ratio_busy          (ratio_busy),
     .result_sent         (result_sent),
+    .dr2_cut             (dr2_cut),
     .pair_enable         (pair_enable),
     .lane_enable         (lane_enable),
     .ratio_enable        (ratio_enable),
@@ -393,7 +405,10 @@
     .malformed_jet     (malformed_jet),
     .stray_beat        (stray_beat),
     .bin_edge          (bin_edge),
-    .d2_threshold      (d2_threshold)
+    .d2_threshold      (d2_threshold),
+    .c2_threshold      (c2_threshold),
+    .dr2_cut           (dr2_cut),
+    .area              (area)
   );
 
 endmodule
