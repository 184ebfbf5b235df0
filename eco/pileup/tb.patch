diff -ruN a/tb/ecf_ref_pkg.sv b/tb/ecf_ref_pkg.sv
--- a/tb/ecf_ref_pkg.sv	2026-12-21 19:02:16.066907548 +0000
+++ b/tb/ecf_ref_pkg.sv	2026-12-21 19:02:16.070999417 +0000
@@ -11,7 +11,7 @@
   localparam int unsigned MAX_CONSTITUENTS = 16;
   localparam int unsigned TERM_SHIFT       = 18;
 
-  localparam logic [31:0] ID_BASE          = 32'hECF0_0001;
+  localparam logic [31:0] ID_PILEUP        = 32'hECF0_0002;
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_STATUS       = 8'h01;
@@ -20,6 +20,9 @@
   localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h04;
   localparam logic [7:0] ADDR_BIN_EDGE0    = 8'h08;
   localparam logic [7:0] ADDR_D2_THR0      = 8'h0C;
+  localparam logic [7:0] ADDR_C2_THR0      = 8'h10;
+  localparam logic [7:0] ADDR_DR2_CUT      = 8'h14;
+  localparam logic [7:0] ADDR_AREA0        = 8'h20;
 
   typedef struct packed {
     logic [15:0][9:0] pt;
@@ -33,11 +36,17 @@
   typedef struct packed {
     logic [2:0][13:0] bin_edge;
     logic [3:0][9:0]  d2_threshold;
+    logic [3:0][9:0]  c2_threshold;
+    logic [11:0]      dr2_cut;
+    logic [15:0][7:0] area;
   } limits_t;
 
   localparam limits_t DEFAULT_LIMITS = '{
     bin_edge:     {14'd800, 14'd400, 14'd200},
-    d2_threshold: {10'd16, 10'd16, 10'd16, 10'd16}
+    d2_threshold: {10'd16, 10'd16, 10'd16, 10'd16},
+    c2_threshold: {10'd16, 10'd16, 10'd16, 10'd16},
+    dr2_cut:      12'd4095,
+    area:         '0
   };
 
   typedef struct packed {
@@ -91,6 +100,23 @@
   endfunction
 
   // ==========================================================================
+  // Area correction
+  // ==========================================================================
+
+  function automatic logic [9:0] corrected_pt(logic [9:0] pt, logic [7:0] eta, logic [7:0] rho,
+                                              logic [15:0][7:0] area);
+    int unsigned correction;
+    correction = (int'(rho) * int'(area[eta[7:4]])) >> 6;
+    return (pt > correction) ? 10'(pt - correction) : 10'd0;
+  endfunction
+
+  function automatic jet_t corrected_jet(jet_t jet, logic [7:0] rho, logic [15:0][7:0] area);
+    for (int c = 0; c < MAX_CONSTITUENTS; c++)
+      jet.pt[c] = corrected_pt(jet.pt[c], jet.eta[c], rho, area);
+    return jet;
+  endfunction
+
+  // ==========================================================================
   // E2, pT sum and E3
   // ==========================================================================
 
@@ -101,9 +127,10 @@
     return (scaled > 255) ? 255 : scaled;
   endfunction
 
-  function automatic sums_t jet_sums(jet_t jet);
+  function automatic sums_t jet_sums(jet_t jet, logic [11:0] cut = 12'd4095);
     sums_t           sums;
     int unsigned     n;
+    int unsigned     w;
     int unsigned     w_ij, w_ik, w_jk;
     longint unsigned a_i, a_j, a_k;
     longint unsigned product_a, product_b, product_c, product_d, product_t;
@@ -118,9 +145,11 @@
     sums.pt_shift = (bit_length(sums.pt_sum) > 8) ? bit_length(sums.pt_sum) - 8 : 0;
 
     for (int j = 1; j < n; j++)
-      for (int i = 0; i < j; i++)
-        sums.e2 += longint'(jet.pt[i]) * longint'(jet.pt[j]) *
-                   pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]);
+      for (int i = 0; i < j; i++) begin
+        w = pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]);
+        if (w <= cut)
+          sums.e2 += longint'(jet.pt[i]) * longint'(jet.pt[j]) * w;
+      end
 
     for (int i = 0; i < n; i++)
       for (int j = i + 1; j < n; j++)
@@ -128,6 +157,8 @@
           w_ij = pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]);
           w_ik = pair_distance(jet.eta[i], jet.eta[k], jet.phi[i], jet.phi[k]);
           w_jk = pair_distance(jet.eta[j], jet.eta[k], jet.phi[j], jet.phi[k]);
+          if (w_ij > cut || w_ik > cut || w_jk > cut)
+            continue;
           a_i  = scaled_pt(jet.pt[i], sums.pt_shift);
           a_j  = scaled_pt(jet.pt[j], sums.pt_shift);
           a_k  = scaled_pt(jet.pt[k], sums.pt_shift);
@@ -166,33 +197,43 @@
     return 256 * int'(leading) + log2_fraction(m);
   endfunction
 
+  // Log ratio in 1/32 of log2, floored and clamped to 10 bits
+  function automatic int ratio_field(int log_ratio);
+    int field;
+    field = log_ratio >>> 3;
+    if (field < -512)
+      field = -512;
+    if (field > 511)
+      field = 511;
+    return field;
+  endfunction
+
   function automatic logic [31:0] result_word(jet_t jet, sums_t sums, limits_t limits);
     bit          empty;
-    bit          pass;
-    int          log_d2;
+    bit          d2_pass;
+    bit          c2_pass;
+    int          offset;
     int          d2;
-    int          threshold;
+    int          c2;
     int unsigned bin;
 
     empty  = (sums.e2 == 0) || (sums.e3 == 0);
-    log_d2 = table_log2(sums.e3) + (int'(TERM_SHIFT) + 3 * int'(sums.pt_shift)) * 256 +
-             3 * table_log2(sums.pt_sum) - 3 * table_log2(sums.e2);
-    d2     = log_d2 >>> 3;
-    if (d2 < -512)
-      d2 = -512;
-    if (d2 > 511)
-      d2 = 511;
-    if (empty)
+    offset = (int'(TERM_SHIFT) + 3 * int'(sums.pt_shift)) * 256;
+    d2     = ratio_field(table_log2(sums.e3) + offset + 3 * table_log2(sums.pt_sum) - 3 * table_log2(sums.e2));
+    c2     = ratio_field(table_log2(sums.e3) + offset + table_log2(sums.pt_sum) - 2 * table_log2(sums.e2));
+    if (empty) begin
       d2 = 0;
+      c2 = 0;
+    end
 
     bin = 0;
     for (int edge_index = 0; edge_index < 3; edge_index++)
       if (sums.pt_sum >= limits.bin_edge[edge_index])
         bin++;
-    threshold = int'($signed(limits.d2_threshold[bin]));
-    pass      = !empty && (d2 < threshold);
+    d2_pass = !empty && (d2 < int'($signed(limits.d2_threshold[bin])));
+    c2_pass = !empty && (c2 < int'($signed(limits.c2_threshold[bin])));
 
-    return {jet.tag, d2[9:0], 10'd0, pass, 1'b0, empty, jet.error};
+    return {jet.tag, d2[9:0], c2[9:0], d2_pass, c2_pass, empty, jet.error};
   endfunction
 
   // ==========================================================================
@@ -371,9 +412,13 @@
   // Beat encoding
   // ==========================================================================
 
-  function automatic logic [31:0] header_beat(stream_t stream, input int count, input logic [7:0] tag);
+  // Rho is random unless a value from 0 to 255 is given
+  function automatic logic [31:0] header_beat(stream_t stream, input int count, input logic [7:0] tag,
+                                              input int rho = -1);
     logic [31:0] noise;
     noise = 32'(random_next(stream));
+    if (rho >= 0)
+      noise[23:16] = 8'(rho);
     return {1'b1, noise[30:29], 5'(count), noise[23:16], tag, noise[7:0]};
   endfunction
 
diff -ruN a/tb/ecf_tile_tb.sv b/tb/ecf_tile_tb.sv
--- a/tb/ecf_tile_tb.sv	2026-12-21 19:02:16.067303081 +0000
+++ b/tb/ecf_tile_tb.sv	2026-12-21 19:02:16.073806285 +0000
@@ -71,6 +71,7 @@
   localparam int IDLE_LATENCY_LIMIT  = 204 - FIVE_LANE_SLICE + ecf_pkg::SLICE;
   localparam int RATED_LATENCY_LIMIT = 220 - FIVE_LANE_SLICE + ecf_pkg::SLICE;
   localparam int STORE_JETS          = 16;
+  localparam int CUT_SETTLE          = 2 * IDLE_LATENCY_LIMIT;
   localparam int ACCESS_CYCLES       = 4;
 
   string       test_name   = "workload";
@@ -173,6 +174,8 @@
   typedef struct packed {
     jet_t            jet;
     sums_t           sums;
+    logic [11:0]     cut;
+    int unsigned     cut_after;
     longint unsigned last_beat;
     logic            idle;
     logic            rated;
@@ -205,6 +208,9 @@
   jet_t            open_jet           = '0;
   int unsigned     open_expected      = 0;
   int unsigned     open_received      = 0;
+  logic [7:0]      open_rho           = '0;
+  logic [11:0]     open_cut           = '0;
+  int unsigned     open_cut_after     = 0;
   logic            open_idle          = 1'b0;
   logic            open_rated         = 1'b0;
   bit              previous_rated     = 1'b0;
@@ -212,14 +218,18 @@
 
   limits_t         settled_limits     = DEFAULT_LIMITS;
   write_record_t   write_log[$];
+  write_record_t   cut_log[$];
   int unsigned     next_write_id      = 1;
 
   bit              latency_checks     = 1'b0;
+  bit              cut_settle_checks  = 1'b0;
   int unsigned     latency_max        = 0;
   longint unsigned first_result_cycle = 0;
   longint unsigned last_result_cycle  = 0;
   int unsigned     results_seen       = 0;
   int unsigned     ambiguous_results  = 0;
+  int unsigned     cut_choices        = 0;
+  int unsigned     later_cut_results  = 0;
   logic [31:0]     result_log[$];
 
   int              core_low_edges     = 0;
@@ -238,6 +248,12 @@
       limits.bin_edge[record.address - ADDR_BIN_EDGE0] = record.data[13:0];
     else if (record.address >= ADDR_D2_THR0 && record.address <= ADDR_D2_THR0 + 3)
       limits.d2_threshold[record.address - ADDR_D2_THR0] = record.data[9:0];
+    else if (record.address >= ADDR_C2_THR0 && record.address <= ADDR_C2_THR0 + 3)
+      limits.c2_threshold[record.address - ADDR_C2_THR0] = record.data[9:0];
+    else if (record.address == ADDR_DR2_CUT)
+      limits.dr2_cut = record.data[11:0];
+    else if (record.address >= ADDR_AREA0 && record.address <= ADDR_AREA0 + 15)
+      limits.area[record.address - ADDR_AREA0] = record.data[7:0];
     return limits;
   endfunction
 
@@ -249,11 +265,25 @@
     end
   endfunction
 
+  // The cut in force when a header arrives is the last one acknowledged before it
+  function automatic void header_cut(longint unsigned edge_index, output logic [11:0] cut,
+                                     output int unsigned after);
+    cut   = DEFAULT_LIMITS.dr2_cut;
+    after = 0;
+    foreach (cut_log[index])
+      if (cut_log[index].has_ack && cut_log[index].acked < edge_index) begin
+        cut   = cut_log[index].data[11:0];
+        after = cut_log[index].id;
+      end
+  endfunction
+
   function automatic void close_jet(longint unsigned edge_index);
     expected_t entry;
     open_jet.count  = 5'(open_received);
     entry.jet       = open_jet;
-    entry.sums      = jet_sums(open_jet);
+    entry.sums      = jet_sums(open_jet, open_cut);
+    entry.cut       = open_cut;
+    entry.cut_after = open_cut_after;
     entry.last_beat = edge_index;
     entry.idle      = open_idle;
     entry.rated     = open_rated;
@@ -274,6 +304,8 @@
       open_jet       = '0;
       open_jet.tag   = data[15:8];
       open_jet.error = header_count > MAX_CONSTITUENTS;
+      open_rho       = data[23:16];
+      header_cut(edge_index, open_cut, open_cut_after);
       open_expected  = (header_count > MAX_CONSTITUENTS) ? MAX_CONSTITUENTS : header_count;
       open_received  = 0;
       open_idle      = (outstanding == 0);
@@ -289,7 +321,8 @@
       if (counts.strays < 65535)
         counts.strays++;
     end else begin
-      open_jet.pt[open_received]  = data[25:16];
+      fold_write_log(edge_index);
+      open_jet.pt[open_received]  = corrected_pt(data[25:16], data[15:8], open_rho, settled_limits.area);
       open_jet.eta[open_received] = data[15:8];
       open_jet.phi[open_received] = data[7:0];
       open_received++;
@@ -299,16 +332,62 @@
   endfunction
 
   function automatic string describe_result(logic [31:0] word);
-    return $sformatf("%08h (tag %02h d2 %0d pass %0d empty %0d error %0d reserved %03h)", word, word[31:24],
-                     $signed(word[23:14]), word[3], word[1], word[0], {word[13:4], word[2]});
+    return $sformatf("%08h (tag %02h d2 %0d c2 %0d d2_pass %0d c2_pass %0d empty %0d error %0d)", word,
+                     word[31:24], $signed(word[23:14]), $signed(word[13:4]), word[3], word[2], word[1], word[0]);
+  endfunction
+
+  // The ratio unit may take the limits settled at the result or those of any
+  // write issued since
+  function automatic bit limits_match(logic [31:0] word, jet_t jet, sums_t sums, longint unsigned edge_index,
+                                      output logic [31:0] oldest, output logic [31:0] newest);
+    limits_t limits;
+    limits = settled_limits;
+    oldest = result_word(jet, sums, limits);
+    newest = oldest;
+    if (word === oldest)
+      return 1'b1;
+    foreach (write_log[index]) begin
+      if (write_log[index].issued >= edge_index)
+        break;
+      limits = apply_write(limits, write_log[index]);
+      newest = result_word(jet, sums, limits);
+      if (word === newest) begin
+        ambiguous_results++;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A word that some pair of cuts explains, one for E2 and the other for E3
+  function automatic string mixed_cuts(logic [31:0] word, expected_t entry, logic [11:0] cuts[$]);
+    sums_t sums_e2;
+    sums_t sums_e3;
+    foreach (cuts[first])
+      foreach (cuts[second])
+        if (cuts[first] != cuts[second]) begin
+          sums_e2    = jet_sums(entry.jet, cuts[first]);
+          sums_e3    = jet_sums(entry.jet, cuts[second]);
+          sums_e2.e3 = sums_e3.e3;
+          if (result_word(entry.jet, sums_e2, settled_limits) === word)
+            return $sformatf(", E2 with cut %0d and E3 with cut %0d", cuts[first], cuts[second]);
+        end
+    return "";
   endfunction
 
   function automatic void check_result(logic [31:0] word, longint unsigned edge_index);
     expected_t   entry;
-    limits_t     limits;
+    sums_t       sums;
+    sums_t       first_sums;
+    logic [11:0] cuts[$];
+    int unsigned first_after;
     logic [31:0] oldest;
     logic [31:0] newest;
+    logic [31:0] first_oldest;
+    logic [31:0] first_newest;
+    string       other_cuts;
     bit          matched;
+    bit          choice_seen;
     int unsigned latency;
 
     results_seen++;
@@ -326,24 +405,54 @@
     outstanding--;
 
     fold_write_log(edge_index);
-    limits  = settled_limits;
-    oldest  = result_word(entry.jet, entry.sums, limits);
-    newest  = oldest;
-    matched = (word === oldest);
-    foreach (write_log[index]) begin
-      if (matched || write_log[index].issued >= edge_index)
-        break;
-      limits = apply_write(limits, write_log[index]);
-      newest = result_word(entry.jet, entry.sums, limits);
-      if (word === newest) begin
-        matched = 1'b1;
-        ambiguous_results++;
+
+    // A cut written after the header may still reach the jet, unless it came
+    // too late for the jet to have entered the pair unit after it. While no
+    // result waits for result_ready, a jet enters the pair unit less than
+    // CUT_SETTLE cycles before its result, so a cut acknowledged earlier must
+    // reach it.
+    cuts.push_back(entry.cut);
+    first_after = entry.cut_after;
+    if (cut_settle_checks)
+      foreach (cut_log[index])
+        if (cut_log[index].id > first_after && cut_log[index].has_ack &&
+            cut_log[index].acked + CUT_SETTLE < edge_index) begin
+          cuts[0]     = cut_log[index].data[11:0];
+          first_after = cut_log[index].id;
+        end
+    foreach (cut_log[index])
+      if (cut_log[index].id > first_after && cut_log[index].issued + ecf_pkg::SLICE < edge_index)
+        cuts.push_back(cut_log[index].data[11:0]);
+
+    matched     = 1'b0;
+    choice_seen = 1'b0;
+    other_cuts  = "";
+    first_sums  = (cuts[0] == entry.cut) ? entry.sums : jet_sums(entry.jet, cuts[0]);
+    foreach (cuts[choice]) begin
+      sums = (choice == 0) ? first_sums : jet_sums(entry.jet, cuts[choice]);
+      if (choice != 0) begin
+        other_cuts = {other_cuts, $sformatf(" or %0d", cuts[choice])};
+        if (result_word(entry.jet, sums, settled_limits) !== first_oldest)
+          choice_seen = 1'b1;
+      end
+      if (matched)
+        continue;
+      matched = limits_match(word, entry.jet, sums, edge_index, oldest, newest);
+      if (choice == 0) begin
+        first_oldest = oldest;
+        first_newest = newest;
+      end else if (matched) begin
+        later_cut_results++;
       end
     end
+    if (choice_seen)
+      cut_choices++;
     if (!matched)
-      fail($sformatf("result %s, expected %s%s (n %0d, E2 %0d, E3 %0d, pT sum %0d)", describe_result(word),
-                     describe_result(newest), (newest !== oldest) ? $sformatf(" or %08h", oldest) : "",
-                     entry.jet.count, entry.sums.e2, entry.sums.e3, entry.sums.pt_sum));
+      fail($sformatf("result %s, expected %s%s (n %0d, E2 %0d, E3 %0d, pT sum %0d, cut %0d%s%s)",
+                     describe_result(word), describe_result(first_newest),
+                     (first_newest !== first_oldest) ? $sformatf(" or %08h", first_oldest) : "",
+                     entry.jet.count, first_sums.e2, first_sums.e3, first_sums.pt_sum, cuts[0], other_cuts,
+                     mixed_cuts(word, entry, cuts)));
 
     latency = int'(edge_index - entry.last_beat);
     if (latency > latency_max)
@@ -369,6 +478,9 @@
     for (int index = write_log.size() - 1; index >= 0; index--)
       if (write_log[index].has_ack)
         write_log.delete(index);
+    for (int index = cut_log.size() - 1; index >= 0; index--)
+      if (cut_log[index].has_ack)
+        cut_log.delete(index);
   endfunction
 
   // ==========================================================================
@@ -521,8 +633,8 @@
 
   // The header may announce a count other than the beats that follow
   task automatic queue_jet(jet_t jet, int header_count, int beats, int unsigned gap, longint unsigned at_cycle,
-                           int gap_percent = 0, int gap_max = 0);
-    queue_beat(header_beat(STREAM_BEAT, header_count, jet.tag), gap, at_cycle);
+                           int gap_percent = 0, int gap_max = 0, int rho = -1);
+    queue_beat(header_beat(STREAM_BEAT, header_count, jet.tag, rho), gap, at_cycle);
     for (int c = 0; c < beats; c++)
       queue_beat(constituent_beat(STREAM_BEAT, jet, c % MAX_CONSTITUENTS),
                  random_chance(STREAM_BEAT, gap_percent) ? random_range(STREAM_BEAT, 1, gap_max) : 0, 0);
@@ -656,6 +768,8 @@
       record.data    = data;
       record.issued  = cycle;
       write_log.push_back(record);
+      if (address == ADDR_DR2_CUT)
+        cut_log.push_back(record);
     end
 
     acked     = 1'b0;
@@ -707,6 +821,12 @@
           write_log[index].dropped = 1'b1;
         end
       end
+      foreach (cut_log[cut_index])
+        if (cut_log[cut_index].id == record.id) begin
+          cut_log[cut_index].has_ack = acked;
+          cut_log[cut_index].acked   = cycle;
+          cut_log[cut_index].dropped = !acked;
+        end
     end
 
     reg_req   <= 1'b0;
@@ -752,6 +872,16 @@
           write_log.delete(index);
         end
       end
+    for (int index = cut_log.size() - 1; index >= 0; index--)
+      if (cut_log[index].dropped) begin
+        if (performed) begin
+          cut_log[index].dropped = 1'b0;
+          cut_log[index].has_ack = 1'b1;
+          cut_log[index].acked   = cycle;
+        end else begin
+          cut_log.delete(index);
+        end
+      end
   endfunction
 
   function automatic void check_read(logic [7:0] address, logic [31:0] data, logic [31:0] expected);
@@ -812,12 +942,15 @@
   function automatic void image_reset();
     for (int address = 0; address < 256; address++)
       register_image[address] = '0;
-    register_image[ADDR_ID]            = ID_BASE;
+    register_image[ADDR_ID]            = ID_PILEUP;
     register_image[ADDR_BIN_EDGE0]     = 32'd200;
     register_image[ADDR_BIN_EDGE0 + 1] = 32'd400;
     register_image[ADDR_BIN_EDGE0 + 2] = 32'd800;
-    for (int index = 0; index < 4; index++)
+    for (int index = 0; index < 4; index++) begin
       register_image[ADDR_D2_THR0 + index] = 32'd16;
+      register_image[ADDR_C2_THR0 + index] = 32'd16;
+    end
+    register_image[ADDR_DR2_CUT] = 32'd4095;
   endfunction
 
   function automatic void image_write(logic [7:0] address, logic [31:0] data);
@@ -825,6 +958,12 @@
       register_image[address] = {18'd0, data[13:0]};
     else if (address >= ADDR_D2_THR0 && address <= ADDR_D2_THR0 + 3)
       register_image[address] = {22'd0, data[9:0]};
+    else if (address >= ADDR_C2_THR0 && address <= ADDR_C2_THR0 + 3)
+      register_image[address] = {22'd0, data[9:0]};
+    else if (address == ADDR_DR2_CUT)
+      register_image[address] = {20'd0, data[11:0]};
+    else if (address >= ADDR_AREA0 && address <= ADDR_AREA0 + 15)
+      register_image[address] = {24'd0, data[7:0]};
   endfunction
 
   function automatic logic [31:0] counter_value(logic [7:0] address, counts_t snapshot);
@@ -1236,7 +1375,7 @@
         end
         3: begin
           reg_read(ADDR_ID, data);
-          check_read(ADDR_ID, data, ID_BASE);
+          check_read(ADDR_ID, data, ID_PILEUP);
         end
         4, 5, 6: begin
           address = random_chance(STREAM_REGISTER, 50) ? 8'(ADDR_D2_THR0 + random_range(STREAM_REGISTER, 0, 3))
@@ -1250,7 +1389,10 @@
           image_write(address, data);
         end
         default: begin
-          address = 8'(random_range(STREAM_REGISTER, ADDR_BIN_EDGE0, ADDR_D2_THR0 + 3));
+          if (random_chance(STREAM_REGISTER, 75))
+            address = 8'(random_range(STREAM_REGISTER, ADDR_BIN_EDGE0, ADDR_DR2_CUT));
+          else
+            address = 8'(random_range(STREAM_REGISTER, ADDR_AREA0, ADDR_AREA0 + 15));
           reg_read(address, data);
           check_read(address, data, register_image[address]);
         end
@@ -1292,7 +1434,13 @@
     logic [31:0] value;
     logic [7:0]  address;
     for (int index = 0; index < 14; index++) begin
-      address = 8'((index % 2 == 0) ? ADDR_BIN_EDGE0 + index % 3 : ADDR_D2_THR0 + index % 4);
+      case (index % 5)
+        0:       address = 8'(ADDR_BIN_EDGE0 + index % 3);
+        1:       address = 8'(ADDR_D2_THR0 + index % 4);
+        2:       address = 8'(ADDR_C2_THR0 + index % 4);
+        3:       address = ADDR_DR2_CUT;
+        default: address = 8'(ADDR_AREA0 + index);
+      endcase
       value   = 32'(random_next(STREAM_REGISTER));
       reg_released(1'b1, address, value, data);
       image_write(address, value);
@@ -1300,7 +1448,7 @@
       check_read(address, data, register_image[address]);
     end
     reg_released(1'b0, ADDR_ID, '0, data);
-    check_read(ADDR_ID, data, ID_BASE);
+    check_read(ADDR_ID, data, ID_PILEUP);
   endtask
 
   task automatic test_regs();
@@ -1323,7 +1471,8 @@
     sweep_reads("after writes");
 
     // all ones and all zeros, accesses back to back
-    mapped = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 32, 47, 48, 255};
+    mapped = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 31, 32, 33, 40, 46, 47,
+               48, 255};
     foreach (mapped[index]) begin
       reg_write_word(8'(mapped[index]), 32'hFFFF_FFFF);
       image_write(8'(mapped[index]), 32'hFFFF_FFFF);
@@ -1360,6 +1509,21 @@
       reg_write_word(8'(ADDR_D2_THR0 + index), 32'd16);
       image_write(8'(ADDR_D2_THR0 + index), 32'd16);
     end
+
+    // the traffic runs with a moderate cut and area correction
+    data = 32'(random_range(STREAM_REGISTER, 300, 1500));
+    reg_write_word(ADDR_DR2_CUT, data);
+    image_write(ADDR_DR2_CUT, data);
+    for (int index = 0; index < 4; index++) begin
+      data = 32'(random_range(STREAM_REGISTER, -40, 40));
+      reg_write_word(8'(ADDR_C2_THR0 + index), data);
+      image_write(8'(ADDR_C2_THR0 + index), data);
+    end
+    for (int index = 0; index < 16; index++) begin
+      data = 32'(random_range(STREAM_REGISTER, 0, 24));
+      reg_write_word(8'(ADDR_AREA0 + index), data);
+      image_write(8'(ADDR_AREA0 + index), data);
+    end
     check_idle_registers();
 
     for (int index = 0; index < 30; index++) begin
@@ -1376,7 +1540,7 @@
     wait_drained(5000);
     check_idle_registers();
     reg_read(ADDR_ID, data);
-    check_read(ADDR_ID, data, ID_BASE);
+    check_read(ADDR_ID, data, ID_PILEUP);
   endtask
 
   // ==========================================================================
@@ -1487,6 +1651,12 @@
     check_read(ADDR_D2_THR0 + 1, data, 32'd40);
     reg_read(ADDR_BIN_EDGE0, data);
     check_read(ADDR_BIN_EDGE0, data, 32'd200);
+    reg_read(ADDR_DR2_CUT, data);
+    check_read(ADDR_DR2_CUT, data, 32'd4095);
+    reg_read(ADDR_AREA0 + 3, data);
+    check_read(ADDR_AREA0 + 3, data, 32'd0);
+    reg_read(ADDR_C2_THR0 + 1, data);
+    check_read(ADDR_C2_THR0 + 1, data, 32'd16);
   endtask
 
   task automatic queue_after_reset(int jets);
@@ -1583,6 +1753,13 @@
 
     latency_checks = 1'b1;
 
+    // pileup settings that the reset must clear
+    reg_write_word(ADDR_DR2_CUT, 32'd1200);
+    reg_write_word(ADDR_AREA0 + 3, 32'd90);
+    reg_write_word(ADDR_AREA0 + 12, 32'd60);
+    reg_write_word(ADDR_C2_THR0 + 1, 32'h3EC);
+    wait_cycles(20);
+
     // mid-traffic, results flowing
     for (int index = 0; index < 30; index++) begin
       jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 50, 1023));
@@ -1659,7 +1836,7 @@
     register_reset_pulse(5);
     reg_edge();
     reg_read(ADDR_ID, data);
-    check_read(ADDR_ID, data, ID_BASE);
+    check_read(ADDR_ID, data, ID_PILEUP);
     check_ack_after_reset("register-port", reg_rise_time);
 
     // across requests at many phases
@@ -1680,7 +1857,7 @@
         if (write)
           current = value;
         else
-          check_read(ADDR_ID, data, ID_BASE);
+          check_read(ADDR_ID, data, ID_PILEUP);
       end
       reg_edge();
       reg_read(ADDR_BIN_EDGE0, first);
@@ -1693,7 +1870,7 @@
       check_read(ADDR_BIN_EDGE0, data, first);
       current = first;
       reg_read(ADDR_ID, data);
-      check_read(ADDR_ID, data, ID_BASE);
+      check_read(ADDR_ID, data, ID_PILEUP);
       reg_read(ADDR_JET_COUNT, data);
       check_counter_window(ADDR_JET_COUNT, data);
     end
@@ -1703,13 +1880,455 @@
   endtask
 
   // ==========================================================================
+  // Pileup settings
+  // ==========================================================================
+
+  limits_t pileup_limits = DEFAULT_LIMITS;
+
+  // Writes made with the tile idle, settled before the next jet arrives
+  task automatic write_setting(logic [7:0] address, logic [31:0] data);
+    write_record_t record;
+    record         = '0;
+    record.address = address;
+    record.data    = data;
+    pileup_limits  = apply_write(pileup_limits, record);
+    reg_write_word(address, data);
+  endtask
+
+  task automatic restore_defaults();
+    wait_drained(5000);
+    for (int index = 0; index < 3; index++)
+      write_setting(8'(ADDR_BIN_EDGE0 + index), 32'(DEFAULT_LIMITS.bin_edge[index]));
+    for (int index = 0; index < 4; index++) begin
+      write_setting(8'(ADDR_D2_THR0 + index), 32'd16);
+      write_setting(8'(ADDR_C2_THR0 + index), 32'd16);
+    end
+    write_setting(ADDR_DR2_CUT, 32'd4095);
+    for (int index = 0; index < 16; index++)
+      write_setting(8'(ADDR_AREA0 + index), 32'd0);
+    wait_cycles(20);
+  endtask
+
+  // ==========================================================================
+  // Test: area correction
+  // ==========================================================================
+
+  int unsigned clipped_constituents = 0;
+  int unsigned emptied_jets         = 0;
+
+  // Counts the constituents and jets that the correction takes to zero
+  task automatic queue_corrected(jet_t jet, int count, int beats, int unsigned gap, int rho);
+    jet_t corrected;
+    int   received;
+    received  = (beats < count) ? beats : count;
+    if (received > MAX_CONSTITUENTS)
+      received = MAX_CONSTITUENTS;
+    corrected = corrected_jet(jet, 8'(rho), pileup_limits.area);
+    for (int c = 0; c < received; c++)
+      if (jet.pt[c] != 0 && corrected.pt[c] == 0)
+        clipped_constituents++;
+    jet.count       = 5'(received);
+    corrected.count = 5'(received);
+    if (!result_word(jet, jet_sums(jet), DEFAULT_LIMITS)[1] &&
+        result_word(corrected, jet_sums(corrected), DEFAULT_LIMITS)[1])
+      emptied_jets++;
+    queue_jet(jet, count, beats, gap, 0, 0, 0, rho);
+  endtask
+
+  task automatic test_area();
+    jet_t jet;
+    int   areas[16] = '{12, 0, 40, 3, 255, 7, 96, 20, 1, 64, 30, 180, 5, 128, 0, 50};
+    int   rhos[8]   = '{0, 1, 7, 64, 128, 200, 254, 255};
+    int   count;
+
+    latency_checks = 1'b1;
+
+    // areas at reset leave pT alone
+    for (int index = 0; index < 4; index++) begin
+      jet = make_jet(STREAM_JET, 16, (index % 2 == 0) ? SHAPE_UNIFORM : SHAPE_REALISTIC, 1023);
+      queue_jet(jet, 16, 16, random_range(STREAM_JET, 0, 30), 0, 0, 0, 255);
+    end
+    wait_drained(3000);
+
+    for (int index = 0; index < 16; index++)
+      write_setting(8'(ADDR_AREA0 + index), 32'(areas[index]));
+    wait_cycles(20);
+
+    // every rho, jets back to back with rho changing from header to header
+    foreach (rhos[index]) begin
+      jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
+      queue_corrected(jet, 16, 16, 0, rhos[index]);
+      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 100, 1023));
+      queue_corrected(jet, 16, 16, 0, rhos[7 - index]);
+    end
+    for (int index = 0; index < 24; index++) begin
+      count = random_range(STREAM_JET, 0, 16);
+      jet   = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 20, 1023));
+      queue_corrected(jet, count, count, random_range(STREAM_JET, 0, 60), random_range(STREAM_JET, 0, 255));
+    end
+    wait_drained(8000);
+
+    // pT at, just above and below the correction of 40 (rho 64, area 40)
+    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 500);
+    for (int c = 0; c < 8; c++) begin
+      jet.eta[c] = 8'h20 + 8'(c);
+      jet.pt[c]  = 10'(38 + c % 4);
+    end
+    queue_corrected(jet, 16, 16, 5, 64);
+
+    // every constituent clipped, so the pT sum is zero
+    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1023);
+    for (int c = 0; c < MAX_CONSTITUENTS; c++) begin
+      jet.eta[c] = 8'h40 + 8'(c);
+      if (jet.pt[c] > 1016)
+        jet.pt[c] = 10'd1016;
+    end
+    queue_corrected(jet, 6, 6, 5, 255);
+
+    // one of three constituents clipped, so E3 is zero
+    jet = make_jet(STREAM_JET, 16, SHAPE_WIDE, 1023);
+    jet.eta[0] = 8'h47;
+    jet.pt[0]  = 10'd700;
+    jet.eta[1] = 8'h10;
+    jet.eta[2] = 8'hE0;
+    queue_corrected(jet, 3, 3, 5, 200);
+
+    // the largest correction, 1016
+    jet = make_jet(STREAM_JET, 16, SHAPE_EXTREME, 1023);
+    for (int c = 0; c < MAX_CONSTITUENTS; c += 2)
+      jet.eta[c] = 8'h4C;
+    queue_corrected(jet, 16, 16, 5, 255);
+
+    // malformed jets take the rho of their own header
+    jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
+    queue_corrected(jet, 9, 4, 0, 230);
+    jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
+    queue_corrected(jet, 23, 19, 0, 90);
+    jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
+    queue_corrected(jet, 12, 12, 0, 170);
+    jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
+    queue_corrected(jet, 2, 1, 0, 255);
+    queue_corrected(jet, 0, 0, 0, 40);
+    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 800);
+    queue_corrected(jet, 16, 16, 0, 0);
+    wait_drained(6000);
+
+    note($sformatf("%0d constituents clipped, %0d jets emptied by the correction", clipped_constituents,
+                   emptied_jets));
+    if (clipped_constituents == 0 || emptied_jets < 2)
+      fail("the correction clipped no constituent or emptied fewer than two jets");
+    check_idle_registers();
+    restore_defaults();
+  endtask
+
+  // ==========================================================================
+  // Test: dR^2 cut
+  // ==========================================================================
+
+  function automatic logic [31:0] cut_word(jet_t jet, int cut);
+    return result_word(jet, jet_sums(jet, 12'(cut)), DEFAULT_LIMITS);
+  endfunction
+
+  task automatic cut_jets(int cut, int jets);
+    jet_t jet;
+    int   count;
+    write_setting(ADDR_DR2_CUT, 32'(cut));
+    wait_cycles(20);
+    for (int index = 0; index < jets; index++) begin
+      count = random_range(STREAM_JET, 3, 16);
+      jet   = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 100, 1023));
+      queue_jet(jet, count, count, random_range(STREAM_JET, 0, 40), 0);
+      jet   = make_jet(STREAM_JET, 16, (index % 2 == 0) ? SHAPE_WIDE : SHAPE_EXTREME, 1023);
+      queue_jet(jet, 16, 16, random_range(STREAM_JET, 0, 40), 0);
+    end
+    wait_drained(jets * 400 + 2000);
+  endtask
+
+  // Cut equal to one of the jet's distances, where that pair decides the result
+  task automatic pair_boundary_jets(int jets);
+    jet_t jet;
+    int   i, j;
+    int   cut;
+    for (int index = 0; index < jets; index++) begin
+      do begin
+        jet       = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 200, 1023));
+        jet.count = 5'(random_range(STREAM_JET, 4, 16));
+        j         = random_range(STREAM_JET, 1, jet.count - 1);
+        i         = random_range(STREAM_JET, 0, j - 1);
+        cut       = int'(pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]));
+      end while (cut == 0 || cut == 4095 || cut_word(jet, cut) === cut_word(jet, cut - 1));
+      write_setting(ADDR_DR2_CUT, 32'(cut));
+      wait_cycles(20);
+      queue_jet(jet, jet.count, jet.count, 0, 0);
+      wait_drained(2000);
+    end
+  endtask
+
+  // Single triples whose largest distance, in each of the three places, lies
+  // just inside or just outside the cut
+  task automatic triple_boundary_jets();
+    jet_t jet;
+    int   i, j, k;
+    int   first;
+    int   last;
+    int   number;
+    int   distances[3];
+    int   largest;
+    int   place;
+    bit   enabled;
+
+    for (int lane = 0; lane < ecf_pkg::LANES; lane++) begin
+      first = lane * ecf_pkg::SLICE;
+      last  = (first + ecf_pkg::SLICE < ecf_pkg::TRIPLES) ? first + ecf_pkg::SLICE - 1 : ecf_pkg::TRIPLES - 1;
+      for (int round = 0; round < 4; round++) begin
+        enabled = round == 3;
+        do begin
+          number = random_range(STREAM_JET, first, last);
+          jet    = triple_jet(STREAM_JET, number);
+          triple_indices(number, i, j, k);
+          distances[0] = int'(pair_distance(jet.eta[i], jet.eta[j], jet.phi[i], jet.phi[j]));
+          distances[1] = int'(pair_distance(jet.eta[i], jet.eta[k], jet.phi[i], jet.phi[k]));
+          distances[2] = int'(pair_distance(jet.eta[j], jet.eta[k], jet.phi[j], jet.phi[k]));
+          place = 0;
+          for (int position = 1; position < 3; position++)
+            if (distances[position] > distances[place])
+              place = position;
+          largest = distances[place];
+        end while (largest == 0 || largest == 4095 || (!enabled && place != round) ||
+                   distances[(place + 1) % 3] == largest || distances[(place + 2) % 3] == largest ||
+                   cut_word(jet, largest)[1] || !cut_word(jet, largest - 1)[1]);
+        write_setting(ADDR_DR2_CUT, 32'(enabled ? largest : largest - 1));
+        wait_cycles(20);
+        queue_jet(jet, jet.count, jet.count, 0, 0);
+        wait_drained(2000);
+      end
+    end
+  endtask
+
+  task automatic test_cut();
+    int cuts[7] = '{0, 1, 40, 300, 1500, 4094, 4095};
+
+    latency_checks = 1'b1;
+    foreach (cuts[index])
+      cut_jets(cuts[index], 3);
+    pair_boundary_jets(10);
+    triple_boundary_jets();
+    check_idle_registers();
+    restore_defaults();
+  endtask
+
+  // ==========================================================================
+  // Test: dR^2 cut written during traffic
+  // ==========================================================================
+
+  task automatic test_cut_traffic();
+    jet_t        jet;
+    int          cuts[2];
+    int          writes       = 0;
+    bit          writes_done  = 1'b0;
+    int unsigned choices_full;
+
+    latency_checks    = 1'b1;
+    cut_settle_checks = 1'b1;
+    cuts[0]           = random_range(STREAM_REGISTER, 30, 90);
+    cuts[1]           = random_chance(STREAM_REGISTER, 50) ? 4095 : random_range(STREAM_REGISTER, 600, 1200);
+    write_setting(ADDR_DR2_CUT, 32'(cuts[0]));
+    wait_cycles(20);
+
+    // A full store first, then jets further apart than one interval, while
+    // the cut flips in bursts with quiet spells between them
+    fork
+      begin
+        for (int index = 0; index < 24; index++) begin
+          jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 150, 1023));
+          queue_jet(jet, 16, 16, 0, 0);
+        end
+        wait_drained(8000);
+        choices_full = cut_choices;
+        for (int index = 0; index < 30; index++) begin
+          jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 150, 1023));
+          queue_jet(jet, 16, 16, random_range(STREAM_JET, 90, 160), 0);
+        end
+        wait_drained(8000);
+        writes_done = 1'b1;
+      end
+      while (!writes_done) begin
+        reg_wait(random_range(STREAM_REGISTER, 0, (writes % 3 == 2) ? 70 : 8));
+        if (!writes_done) begin
+          writes++;
+          reg_write_word(ADDR_DR2_CUT, 32'(cuts[writes % 2]));
+        end
+      end
+    join
+
+    note($sformatf("%0d cut writes, results open to two cuts: %0d with the store full, %0d with jets apart",
+                   writes, choices_full, cut_choices - choices_full));
+    note($sformatf("%0d results took a cut written after their header", later_cut_results));
+    if (choices_full == 0 || cut_choices == choices_full)
+      fail("no cut write met a jet in flight in one of the two phases");
+
+    // jets well after the last write take its cut
+    for (int index = 0; index < 4; index++) begin
+      jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 150, 1023));
+      queue_jet(jet, 16, 16, 0, 0);
+    end
+    wait_drained(2000);
+    cut_settle_checks = 1'b0;
+    restore_defaults();
+  endtask
+
+  // ==========================================================================
+  // Test: C2 thresholds
+  // ==========================================================================
+
+  int c2_outcomes[4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
+
+  // Thresholds at a jet's c2 and c2 + 1 in its own bin, the other bins set the
+  // opposite way, and the D2 thresholds left alone
+  task automatic c2_boundary_jets(int rounds);
+    jet_t        jet;
+    sums_t       sums;
+    logic [31:0] word;
+    int          c2;
+    int          count;
+    int          bin;
+    bit          pass;
+
+    for (int index = 0; index < rounds * 8; index++) begin
+      bin  = index % 4;
+      pass = (index / 4) % 2 == 1;
+      do begin
+        count = random_range(STREAM_JET, 3, 16);
+        jet   = make_jet(STREAM_JET, count, (index % 3 == 2) ? SHAPE_NEEDLE : random_shape(STREAM_JET),
+                         random_range(STREAM_JET, 30, 1023));
+        sums  = jet_sums(jet);
+        word  = result_word(jet, sums, DEFAULT_LIMITS);
+        c2    = int'($signed(word[13:4]));
+      end while (word[1] || c2 >= 511);
+
+      for (int edge_index = 0; edge_index < 3; edge_index++)
+        write_setting(8'(ADDR_BIN_EDGE0 + edge_index), (edge_index < bin) ? sums.pt_sum : sums.pt_sum + 1);
+      for (int threshold_bin = 0; threshold_bin < 4; threshold_bin++)
+        write_setting(8'(ADDR_C2_THR0 + threshold_bin), 32'(((threshold_bin == bin) == pass) ? c2 + 1 : c2));
+      wait_cycles(20);
+      word = result_word(jet, sums, pileup_limits);
+      c2_outcomes[bin][word[2]]++;
+      queue_jet(jet, count, count, 0, 0);
+      wait_drained(1000);
+    end
+  endtask
+
+  // Jets whose c2 lies beyond either end of its range. The first keeps one
+  // wide pair and a tight triple, the second a wide triple beside hard
+  // constituents that only raise the pT sum, and the cut drops every pair
+  // between the groups.
+  task automatic c2_clamp_jets();
+    jet_t        jet;
+    logic [31:0] word;
+    int          low[5][3] = '{'{1023, 0, 0}, '{1023, 55, 0}, '{400, -100, 128}, '{400, -98, 128},
+                               '{400, -99, 130}};
+    int          wide[3][2] = '{'{0, 0}, '{63, 0}, '{31, 55}};
+    int          cuts[2]    = '{3025, 4094};
+    int          ends[2]    = '{-512, 511};
+
+    for (int index = 0; index < 2; index++) begin
+      jet     = '0;
+      jet.tag = 8'(random_next(STREAM_JET));
+      if (index == 0) begin
+        jet.count = 5'd5;
+        for (int c = 0; c < 5; c++) begin
+          jet.pt[c]  = 10'(low[c][0]);
+          jet.eta[c] = 8'(low[c][1]);
+          jet.phi[c] = 8'(low[c][2]);
+        end
+      end else begin
+        jet.count = 5'd12;
+        for (int c = 0; c < 9; c++) begin
+          jet.pt[c]  = 10'd1023;
+          jet.eta[c] = 8'(-100);
+          jet.phi[c] = 8'd128;
+        end
+        for (int c = 0; c < 3; c++) begin
+          jet.pt[9 + c]  = 10'd32;
+          jet.eta[9 + c] = 8'(wide[c][0]);
+          jet.phi[9 + c] = 8'(wide[c][1]);
+        end
+      end
+      word = cut_word(jet, cuts[index]);
+      if (word[1] || int'($signed(word[13:4])) != ends[index])
+        fail($sformatf("clamp jet %0d gives %s", index, describe_result(word)));
+
+      // thresholds one inside each end
+      write_setting(ADDR_DR2_CUT, 32'(cuts[index]));
+      for (int bin = 0; bin < 4; bin++)
+        write_setting(8'(ADDR_C2_THR0 + bin), 32'((index == 0) ? -511 : 511));
+      wait_cycles(20);
+      queue_jet(jet, jet.count, jet.count, 0, 0);
+      wait_drained(1000);
+    end
+    write_setting(ADDR_DR2_CUT, 32'd4095);
+  endtask
+
+  task automatic test_c2();
+    jet_t        jet;
+    logic [31:0] word;
+    int          count;
+    int          negative = 0;
+
+    latency_checks = 1'b1;
+    c2_boundary_jets(2);
+    c2_clamp_jets();
+
+    // random thresholds and edges, including the ends of the range
+    for (int round = 0; round < 4; round++) begin
+      for (int index = 0; index < 3; index++)
+        write_setting(8'(ADDR_BIN_EDGE0 + index),
+                      32'(random_range(STREAM_REGISTER, 100 + 900 * index, 1200 * (index + 1))));
+      for (int index = 0; index < 4; index++)
+        case (round)
+          0:       write_setting(8'(ADDR_C2_THR0 + index), 32'h200);
+          1:       write_setting(8'(ADDR_C2_THR0 + index), 32'h1FF);
+          default: write_setting(8'(ADDR_C2_THR0 + index), 32'(random_range(STREAM_REGISTER, -80, 60)));
+        endcase
+      wait_cycles(20);
+      for (int index = 0; index < 10; index++) begin
+        count     = random_range(STREAM_JET, 0, 16);
+        jet       = make_jet(STREAM_JET, 16, (index % 4 == 1) ? SHAPE_NEEDLE : random_shape(STREAM_JET),
+                             random_range(STREAM_JET, 20, 1023));
+        jet.count = 5'(count);
+        word      = result_word(jet, jet_sums(jet), pileup_limits);
+        if (!word[1] && $signed(word[13:4]) < 0)
+          negative++;
+        queue_jet(jet, count, count, random_range(STREAM_JET, 0, 80), 0);
+      end
+      wait_drained(4000);
+    end
+
+    note($sformatf("c2 pass and fail per bin: %0d/%0d %0d/%0d %0d/%0d %0d/%0d, %0d negative c2",
+                   c2_outcomes[0][1], c2_outcomes[0][0], c2_outcomes[1][1], c2_outcomes[1][0],
+                   c2_outcomes[2][1], c2_outcomes[2][0], c2_outcomes[3][1], c2_outcomes[3][0], negative));
+    foreach (c2_outcomes[bin])
+      if (c2_outcomes[bin][0] == 0 || c2_outcomes[bin][1] == 0)
+        fail($sformatf("bin %0d did not see both c2_pass values", bin));
+    if (negative == 0)
+      fail("no jet with a negative c2");
+    check_idle_registers();
+    restore_defaults();
+  endtask
+
+  // ==========================================================================
   // Test: model vectors
   // ==========================================================================
 
+  // The base vectors hold c2 and c2_pass as 0, so only the other fields are
+  // compared with them and the scoreboard checks c2
+  localparam logic [31:0] BASE_FIELDS = 32'hFFFF_C00B;
+
   logic [31:0] model_beats   [0:65535];
   logic [31:0] model_results [0:65535];
+  logic [31:0] model_config  [0:1023];
 
-  task automatic test_model();
+  task automatic replay_vectors(string beats_file, string results_file, logic [31:0] compared);
     int unsigned beats;
     int unsigned results;
 
@@ -1717,16 +2336,17 @@
       model_beats[index]   = 32'hFFFF_FFFF;
       model_results[index] = 32'hFFFF_FFFF;
     end
-    $readmemh("tests/cases/model_beats.hex", model_beats);
-    $readmemh("tests/cases/model_results.hex", model_results);
+    $readmemh(beats_file, model_beats);
+    $readmemh(results_file, model_results);
     beats   = model_beats[0];
     results = model_results[0];
     if (beats == 0 || beats > 65535 || results == 0 || results > 65535) begin
-      fail($sformatf("model vectors missing or empty (%0d beats, %0d results)", beats, results));
+      fail($sformatf("model vectors %s missing or empty (%0d beats, %0d results)", beats_file, beats, results));
       return;
     end
-    note($sformatf("model vectors: %0d beats, %0d results", beats, results));
+    note($sformatf("model vectors %s: %0d beats, %0d results", beats_file, beats, results));
 
+    result_log.delete();
     for (int index = 1; index <= beats; index++)
       queue_beat(model_beats[index], 0, 0);
     wait_drained(int'(results) * 200 + 4000);
@@ -1734,11 +2354,48 @@
     if (result_log.size() != results)
       fail($sformatf("%0d results, the model expects %0d", result_log.size(), results));
     foreach (result_log[index])
-      if (index < results && result_log[index] !== model_results[index + 1])
+      if (index < results && (result_log[index] & compared) !== (model_results[index + 1] & compared))
         fail($sformatf("result %0d is %s, the model gives %s", index, describe_result(result_log[index]),
                        describe_result(model_results[index + 1])));
   endtask
 
+  task automatic test_model();
+    replay_vectors("tests/cases/model_beats.hex", "tests/cases/model_results.hex", BASE_FIELDS);
+  endtask
+
+  // The configuration file holds address and data pairs, and an address
+  // above 0xFF marks its end
+  task automatic test_pileup_model();
+    logic [31:0] data;
+    logic [7:0]  address;
+    int          writes = 0;
+
+    for (int index = 0; index < 1024; index++)
+      model_config[index] = 32'hFFFF_FFFF;
+    $readmemh("tests/cases/pileup_config.hex", model_config);
+    image_reset();
+    while (writes < 512 && model_config[2 * writes] <= 32'hFF) begin
+      address = 8'(model_config[2 * writes]);
+      reg_write_word(address, model_config[2 * writes + 1]);
+      image_write(address, model_config[2 * writes + 1]);
+      writes++;
+    end
+    if (writes == 0) begin
+      fail("pileup configuration missing or empty");
+      return;
+    end
+    for (int index = 0; index < writes; index++) begin
+      address = 8'(model_config[2 * index]);
+      reg_read(address, data);
+      check_read(address, data, register_image[address]);
+    end
+    note($sformatf("pileup configuration: %0d register writes", writes));
+    wait_cycles(20);
+
+    replay_vectors("tests/cases/pileup_beats.hex", "tests/cases/pileup_results.hex", 32'hFFFF_FFFF);
+    check_idle_registers();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -1759,15 +2416,21 @@
   initial begin : main
     read_options();
     case (test_name)
-      "workload":   watchdog_us = 15.0;
-      "latency":    watchdog_us = 30.0;
-      "random":     watchdog_us = 60.0;
-      "regs":       watchdog_us = 120.0;
-      "core_reset": watchdog_us = 80.0;
-      "malformed":  watchdog_us = 120.0;
-      "reg_reset":  watchdog_us = 60.0;
-      "model":      watchdog_us = 200.0;
-      default:      watchdog_us = 40.0;
+      "workload":     watchdog_us = 15.0;
+      "latency":      watchdog_us = 30.0;
+      "random":       watchdog_us = 60.0;
+      "regs":         watchdog_us = 120.0;
+      "core_reset":   watchdog_us = 80.0;
+      "malformed":    watchdog_us = 120.0;
+      "reg_reset":    watchdog_us = 60.0;
+      "model":        watchdog_us = 200.0;
+      "area":         watchdog_us = 60.0;
+      "cut":          watchdog_us = 80.0;
+      "cut_traffic":  watchdog_us = 40.0;
+      "c2":           watchdog_us = 80.0;
+      "pileup":       watchdog_us = 150.0;
+      "pileup_model": watchdog_us = 200.0;
+      default:        watchdog_us = 40.0;
     endcase
     fork
       drive_core_clock();
@@ -1777,16 +2440,27 @@
 
     release_resets();
     case (test_name)
-      "workload":   test_workload();
-      "latency":    test_latency();
-      "random":     test_random();
-      "malformed":  test_malformed();
-      "regs":       test_regs();
-      "thresholds": test_thresholds();
-      "core_reset": test_core_reset();
-      "reg_reset":  test_reg_reset();
-      "model":      test_model();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":     test_workload();
+      "latency":      test_latency();
+      "random":       test_random();
+      "malformed":    test_malformed();
+      "regs":         test_regs();
+      "thresholds":   test_thresholds();
+      "core_reset":   test_core_reset();
+      "reg_reset":    test_reg_reset();
+      "model":        test_model();
+      "area":         test_area();
+      "cut":          test_cut();
+      "cut_traffic":  test_cut_traffic();
+      "c2":           test_c2();
+      "pileup":       begin
+        test_area();
+        test_cut();
+        test_c2();
+        test_pileup_model();
+      end
+      "pileup_model": test_pileup_model();
+      default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
   end
