diff -ruN a/tb/ecf_ref_pkg.sv b/tb/ecf_ref_pkg.sv
--- a/tb/ecf_ref_pkg.sv
+++ b/tb/ecf_ref_pkg.sv
@@ -230,8 +230,8 @@
     for (int edge_index = 0; edge_index < 3; edge_index++)
       if (sums.pt_sum >= limits.bin_edge[edge_index])
         bin++;
-    d2_pass = !empty && (d2 < int'($signed(limits.d2_threshold[bin])));
-    c2_pass = !empty && (c2 < int'($signed(limits.c2_threshold[bin])));
+    d2_pass = !empty && !jet.error && (d2 < int'($signed(limits.d2_threshold[bin])));
+    c2_pass = !empty && !jet.error && (c2 < int'($signed(limits.c2_threshold[bin])));
 
     return {jet.tag, d2[9:0], c2[9:0], d2_pass, c2_pass, empty, jet.error};
   endfunction
diff -ruN a/tb/ecf_tile_tb.sv b/tb/ecf_tile_tb.sv
--- a/tb/ecf_tile_tb.sv
+++ b/tb/ecf_tile_tb.sv
@@ -2452,6 +2452,108 @@
   endtask
 
   // ==========================================================================
+  // Test: error jets never pass
+  // ==========================================================================
+
+  localparam int ERROR_ROUNDS = 2;
+
+  // A jet with three or more constituents and a d2 and c2 below 510, in the
+  // bin that the edges give it, whose thresholds are one above its d2 and c2
+  // while every other bin's equal them. Only this bin can pass the jet.
+  task automatic error_jet_limits(input int received, input int bin, output jet_t jet, output int d2,
+                                  output int c2);
+    sums_t       sums;
+    logic [31:0] word;
+
+    do begin
+      jet       = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 60, 1023));
+      jet.count = 5'(received);
+      sums      = jet_sums(jet);
+      word      = result_word(jet, sums, DEFAULT_LIMITS);
+      d2        = int'($signed(word[23:14]));
+      c2        = int'($signed(word[13:4]));
+    end while (word[1] || d2 >= 510 || c2 >= 510);
+
+    for (int edge_index = 0; edge_index < 3; edge_index++)
+      queue_setting(8'(ADDR_BIN_EDGE0 + edge_index), (edge_index < bin) ? sums.pt_sum : sums.pt_sum + 1);
+    for (int threshold_bin = 0; threshold_bin < 4; threshold_bin++) begin
+      queue_setting(8'(ADDR_D2_THR0 + threshold_bin), 32'((threshold_bin == bin) ? d2 + 1 : d2));
+      queue_setting(8'(ADDR_C2_THR0 + threshold_bin), 32'((threshold_bin == bin) ? c2 + 1 : c2));
+    end
+    write_settings();
+  endtask
+
+  // Each malformed jet is followed by a well-formed twin with the same
+  // constituents, whose header closes a jet that is still open. The twin must
+  // pass both ratios and the malformed jet neither, with the same d2 and c2.
+  task automatic test_error_pass();
+    jet_t        jet;
+    logic [31:0] malformed;
+    logic [31:0] twin;
+    int          d2;
+    int          c2;
+    int          received;
+    int          header_count;
+    int          extra;
+    int          first;
+    int          strays    = 0;
+    int          checked[2][4];
+    string       causes[2] = '{"closed early", "count above 16"};
+
+    latency_checks = 1'b1;
+    for (int round = 0; round < ERROR_ROUNDS; round++)
+      for (int bin = 0; bin < 4; bin++)
+        for (int cause = 0; cause < 2; cause++) begin
+          if (cause == 0) begin
+            received     = (round == 0) ? 3 : random_range(STREAM_JET, 4, 15);
+            header_count = random_range(STREAM_JET, received + 1, 16);
+            extra        = 0;
+          end else begin
+            received     = 16;
+            header_count = random_range(STREAM_JET, 17, 31);
+            extra        = 2 * round;
+          end
+          error_jet_limits(received, bin, jet, d2, c2);
+
+          first = result_log.size();
+          queue_jet(jet, header_count, received + extra, 0, 0);
+          jet.tag = jet.tag + 8'd1;
+          queue_jet(jet, received, received, 0, 0);
+          strays += extra;
+          wait_drained(2000);
+
+          if (result_log.size() != first + 2) begin
+            fail($sformatf("%s in bin %0d: %0d results, expected 2", causes[cause], bin, result_log.size() - first));
+            continue;
+          end
+          malformed = result_log[first];
+          twin      = result_log[first + 1];
+          if (twin[3:0] !== 4'b1100 || int'($signed(twin[23:14])) != d2 || int'($signed(twin[13:4])) != c2)
+            fail($sformatf("%s in bin %0d: the twin gave %s, expected d2 %0d, c2 %0d and both passes",
+                           causes[cause], bin, describe_result(twin), d2, c2));
+          else if (malformed[3:0] !== 4'b0001 || malformed[23:4] !== twin[23:4])
+            fail($sformatf("%s in bin %0d: %s with error set, expected d2 %0d, c2 %0d and no pass",
+                           causes[cause], bin, describe_result(malformed), d2, c2));
+          else
+            checked[cause][bin]++;
+        end
+
+    note($sformatf("error jets checked by bin, closed early: %0d %0d %0d %0d, count above 16: %0d %0d %0d %0d",
+                   checked[0][0], checked[0][1], checked[0][2], checked[0][3],
+                   checked[1][0], checked[1][1], checked[1][2], checked[1][3]));
+    foreach (checked[cause, bin])
+      if (checked[cause][bin] != ERROR_ROUNDS)
+        fail($sformatf("%s in bin %0d: %0d of %0d jets checked", causes[cause], bin, checked[cause][bin],
+                       ERROR_ROUNDS));
+
+    // Every malformed jet is counted once, and the beats past the 16th are stray
+    if (counts.malformed != 2 * 4 * ERROR_ROUNDS || counts.strays != strays)
+      fail($sformatf("%0d malformed jets and %0d stray beats counted, expected %0d and %0d", counts.malformed,
+                     counts.strays, 2 * 4 * ERROR_ROUNDS, strays));
+    check_idle_registers();
+  endtask
+
+  // ==========================================================================
   // Test: model vectors
   // ==========================================================================
 
@@ -2495,7 +2597,7 @@
   endtask
 
   task automatic test_model();
-    replay_vectors("tests/cases/model_beats.hex", "tests/cases/model_results.hex", BASE_FIELDS);
+    replay_vectors("tests/cases/model_beats.hex", "tests/cases/model_results_eco1.hex", BASE_FIELDS);
   endtask
 
   // Address and data words alternate in the configuration, and the fill
@@ -2527,15 +2629,22 @@
     end
     note($sformatf("pileup configuration: %0d register writes", writes));
 
-    replay_vectors("tests/cases/pileup_beats.hex", "tests/cases/pileup_results.hex", 32'hFFFF_FFFF);
+    replay_vectors("tests/cases/pileup_beats.hex", "tests/cases/pileup_results_eco1.hex", 32'hFFFF_FFFF);
   endtask
 
   // ==========================================================================
   // Run
   // ==========================================================================
 
-  // The pileup run takes its four parts in turn, and each can also run alone
+  // The pileup run takes its five parts in turn, and each can also run alone
   task automatic test_pileup();
+    // The release 1.2 change goes first, from the reset state that its own
+    // run has, and the reset values then go out ahead of the next part
+    if (test_name == "pileup") begin
+      test_error_pass();
+      queue_defaults();
+      write_settings();
+    end
     if (test_name == "pileup" || test_name == "area")
       test_area();
     if (test_name == "pileup" || test_name == "cut")
@@ -2577,7 +2686,7 @@
       "cut":          watchdog_us = 80.0;
       "cut_traffic":  watchdog_us = 40.0;
       "c2":           watchdog_us = 80.0;
-      "pileup":       watchdog_us = 150.0;
+      "pileup":       watchdog_us = 200.0;
       "pileup_model": watchdog_us = 200.0;
       default:        watchdog_us = 40.0;
     endcase
@@ -2599,6 +2708,7 @@
       "reg_reset":    test_reg_reset();
       "model":        test_model();
       "cut_traffic":  test_cut_traffic();
+      "error_pass":   test_error_pass();
       "pileup", "area", "cut", "c2", "pileup_model":
         test_pileup();
       default:        fail($sformatf("unknown test %s", test_name));
