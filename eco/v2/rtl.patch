diff -ruN a/rtl/ecf_pair_unit.sv b/rtl/ecf_pair_unit.sv
--- a/rtl/ecf_pair_unit.sv
+++ b/rtl/ecf_pair_unit.sv
@@ -7,6 +7,7 @@
 (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   test_enable,
 
   input  logic                   load_valid,
   input  logic [3:0]             load_index,
@@ -40,12 +41,32 @@
   logic [ETA_W-1:0]              eta_file [MAX_COUNT];
   logic [PHI_W-1:0]              phi_file [MAX_COUNT];
 
-  always_ff @(posedge clk) begin
-    if (load_valid) begin
-      pt_file[load_index]  <= load_pt;
-      eta_file[load_index] <= load_eta;
-      phi_file[load_index] <= load_phi;
+  // One clock gate for each entry of the file
+  for (genvar entry = 0; entry < MAX_COUNT; entry++) begin : u_entry
+    logic entry_clk;
+
+    ecf_clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((load_valid & (load_index == 4'(entry))) | rst),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    logic [PT_W-1:0]  pt_q;
+    logic [ETA_W-1:0] eta_q;
+    logic [PHI_W-1:0] phi_q;
+
+    always_ff @(posedge entry_clk) begin
+      if (load_valid && load_index == 4'(entry)) begin
+        pt_q  <= load_pt;
+        eta_q <= load_eta;
+        phi_q <= load_phi;
+      end
     end
+
+    assign pt_file[entry]  = pt_q;
+    assign eta_file[entry] = eta_q;
+    assign phi_file[entry] = phi_q;
   end
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/ecf_regs.sv b/rtl/ecf_regs.sv
--- a/rtl/ecf_regs.sv
+++ b/rtl/ecf_regs.sv
@@ -7,6 +7,7 @@
 (
   input  logic                          clk,
   input  logic                          rst,
+  input  logic                          test_enable,
 
   input  logic                          access_valid,
   input  logic                          access_write,
@@ -34,19 +35,52 @@
   logic [15:0] malformed_count;
   logic [15:0] stray_count;
 
-  always_ff @(posedge clk) begin
+  logic        jet_count_clk;
+  logic        result_count_clk;
+  logic        error_count_clk;
+
+  ecf_clock_gate u_jet_count_gate (
+    .clk         (clk),
+    .enable      (jet_accepted | rst),
+    .test_enable (test_enable),
+    .gated_clk   (jet_count_clk)
+  );
+
+  ecf_clock_gate u_result_count_gate (
+    .clk         (clk),
+    .enable      (result_sent | rst),
+    .test_enable (test_enable),
+    .gated_clk   (result_count_clk)
+  );
+
+  ecf_clock_gate u_error_count_gate (
+    .clk         (clk),
+    .enable      (malformed_jet | stray_beat | rst),
+    .test_enable (test_enable),
+    .gated_clk   (error_count_clk)
+  );
+
+  always_ff @(posedge jet_count_clk) begin
+    if (rst) begin
+      jet_count <= '0;
+    end else if (jet_accepted) begin
+      jet_count <= jet_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge result_count_clk) begin
+    if (rst) begin
+      result_count <= '0;
+    end else if (result_sent) begin
+      result_count <= result_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge error_count_clk) begin
     if (rst) begin
-      jet_count       <= '0;
-      result_count    <= '0;
       malformed_count <= '0;
       stray_count     <= '0;
     end else begin
-      if (jet_accepted) begin
-        jet_count <= jet_count + 32'd1;
-      end
-      if (result_sent) begin
-        result_count <= result_count + 32'd1;
-      end
       if (malformed_jet && malformed_count != 16'hFFFF) begin
         malformed_count <= malformed_count + 16'd1;
       end
@@ -59,11 +93,22 @@
   // --------------------------------------------------------------------------
   // Thresholds and bin edges
   // --------------------------------------------------------------------------
+  // Bank clock gate
+  // It opens on every write of the core, whatever the address, so that a
+  // register added later at a free address is clocked on its own write.
   logic write_enable;
+  logic bank_clk;
 
   assign write_enable = access_valid & access_write;
 
-  always_ff @(posedge clk) begin
+  ecf_clock_gate u_bank_gate (
+    .clk         (clk),
+    .enable      (write_enable | rst),
+    .test_enable (test_enable),
+    .gated_clk   (bank_clk)
+  );
+
+  always_ff @(posedge bank_clk) begin
     if (rst) begin
       bin_edge[0] <= BIN_EDGE0_RESET;
       bin_edge[1] <= BIN_EDGE1_RESET;
@@ -90,7 +135,7 @@
   // --------------------------------------------------------------------------
   // TAG_ENABLE, bit 0 of CONTROL, is set by a reset of the core. The other
   // bits are not stored and read 0.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bank_clk) begin
     if (rst) begin
       tag_enable <= 1'b1;
     end else if (write_enable && access_address == ADDR_CONTROL) begin
diff -ruN a/rtl/ecf_result.sv b/rtl/ecf_result.sv
--- a/rtl/ecf_result.sv
+++ b/rtl/ecf_result.sv
@@ -5,6 +5,7 @@
 module ecf_result (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
 
   input  logic        in_valid,
   input  logic [31:0] in_result,
@@ -49,7 +50,19 @@
   assign tail          = (tail_sum >= 3'(WAITING)) ? 2'(tail_sum - 3'(WAITING)) : tail_sum[1:0];
   assign head_next     = (head_q == 2'(WAITING - 1)) ? 2'd0 : head_q + 2'd1;
 
-  always_ff @(posedge clk) begin
+  // Waiting entries clock gate
+  // Its enable comes from the ratio unit alone, because result_ready leaves
+  // no time for a gate's setup (the output register and pointers stay on clk).
+  logic                     waiting_clk;
+
+  ecf_clock_gate u_waiting_gate (
+    .clk         (clk),
+    .enable      (in_valid | rst),
+    .test_enable (test_enable),
+    .gated_clk   (waiting_clk)
+  );
+
+  always_ff @(posedge waiting_clk) begin
     if (in_valid) begin
       waiting_q[tail] <= in_result;
     end
diff -ruN a/rtl/ecf_sequencer.sv b/rtl/ecf_sequencer.sv
--- a/rtl/ecf_sequencer.sv
+++ b/rtl/ecf_sequencer.sv
@@ -7,6 +7,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  test_enable,
 
   input  logic                  jet_loaded,
   input  logic [4:0]            jet_count,
@@ -179,7 +180,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Held context clock gate
+  // The start buffers and the context load only on a start, an E2 or an E3,
+  // and the context shifts on the E3 that leaves for the ratio unit.
+  logic                         context_clk;
+
+  ecf_clock_gate u_context_gate (
+    .clk         (clk),
+    .enable      (pair_start | pair_e2_valid | lane_e3_valid[0] | rst),
+    .test_enable (test_enable),
+    .gated_clk   (context_clk)
+  );
+
+  always_ff @(posedge context_clk) begin
     if (pair_start) begin
       buffer_count_q[write_buffer_q] <= jet_count;
       buffer_shift_q[write_buffer_q] <= pt_scale(jet_pt_sum);
@@ -242,7 +255,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge context_clk) begin
     for (int entry = 0; entry < CONTEXT_DEPTH; entry++) begin
       if (context_pop) begin
         context_q[entry] <= context_extended[entry + 1];
diff -ruN a/rtl/ecf_store.sv b/rtl/ecf_store.sv
--- a/rtl/ecf_store.sv
+++ b/rtl/ecf_store.sv
@@ -7,6 +7,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  test_enable,
 
   input  logic                  open_valid,
   input  logic [7:0]            open_tag,
@@ -64,9 +65,19 @@
   logic [4:0]                   queued_q;
   logic                         open_bypass_q;
 
+  // Queue clock gate
+  logic                         queue_clk;
+
+  ecf_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (open_valid | close_valid | rst),
+    .test_enable (test_enable),
+    .gated_clk   (queue_clk)
+  );
+
   // Close refers to the jet opened last, open to the next free slot, so the
   // two can meet in one cycle (a header that ends a short jet).
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clk) begin
     if (open_valid) begin
       entry_tag[tail_q]      <= open_tag;
       entry_rho[tail_q]      <= open_rho;
@@ -81,7 +92,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clk) begin
     if (rst) begin
       entry_complete <= '0;
     end else begin
@@ -262,7 +273,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Jet header clock gate
+  logic                         header_clk;
+
+  ecf_clock_gate u_header_gate (
+    .clk         (clk),
+    .enable      (pop | rst),
+    .test_enable (test_enable),
+    .gated_clk   (header_clk)
+  );
+
+  always_ff @(posedge header_clk) begin
     if (bypass_close) begin
       jet_count  <= close_count;
       jet_tag    <= entry_tag[open_slot_q];
diff -ruN a/rtl/ecf_tile.sv b/rtl/ecf_tile.sv
--- a/rtl/ecf_tile.sv
+++ b/rtl/ecf_tile.sv
@@ -157,6 +157,7 @@
   ecf_store u_store (
     .clk            (clk),
     .rst            (rst),
+    .test_enable    (scan_en),
     .open_valid     (open_valid),
     .open_tag       (open_tag),
     .open_rho       (open_rho),
@@ -206,6 +207,7 @@
   ecf_pair_unit u_pair (
     .clk                 (pair_clk),
     .rst                 (rst),
+    .test_enable         (scan_en),
     .load_valid          (load_valid),
     .load_index          (load_index),
     .load_pt             (load_pt),
@@ -301,6 +303,7 @@
   ecf_result u_result (
     .clk          (clk),
     .rst          (rst),
+    .test_enable  (scan_en),
     .in_valid     (ratio_out_valid),
     .in_result    (ratio_out_result),
     .result_valid (result_valid),
@@ -317,6 +320,7 @@
   ecf_sequencer u_seq (
     .clk                 (clk),
     .rst                 (rst),
+    .test_enable         (scan_en),
     .jet_loaded          (jet_loaded),
     .jet_count           (jet_count),
     .jet_tag             (jet_tag),
@@ -383,6 +387,7 @@
   ecf_regs u_regs (
     .clk               (clk),
     .rst               (rst),
+    .test_enable       (scan_en),
     .access_valid      (access_valid),
     .access_write      (access_write),
     .access_address    (access_address),
