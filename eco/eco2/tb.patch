diff -ruN a/tb/ecf_ref_pkg.sv b/tb/ecf_ref_pkg.sv
--- a/tb/ecf_ref_pkg.sv
+++ b/tb/ecf_ref_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [7:0] ADDR_JET_COUNT    = 8'h02;
   localparam logic [7:0] ADDR_RESULT_COUNT = 8'h03;
   localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h04;
+  localparam logic [7:0] ADDR_CONTROL      = 8'h05;
   localparam logic [7:0] ADDR_BIN_EDGE0    = 8'h08;
   localparam logic [7:0] ADDR_D2_THR0      = 8'h0C;
 
@@ -195,6 +196,13 @@
     return {jet.tag, d2[9:0], 10'd0, pass, 1'b0, empty, jet.error};
   endfunction
 
+  // Both pass bits are 0 while TAG_ENABLE is 0
+  function automatic logic [31:0] tag_gated(logic [31:0] word, logic tag_enable);
+    if (!tag_enable)
+      word[3:2] = 2'b00;
+    return word;
+  endfunction
+
   // ==========================================================================
   // Random numbers
   // ==========================================================================
diff -ruN a/tb/ecf_tile_tb.sv b/tb/ecf_tile_tb.sv
--- a/tb/ecf_tile_tb.sv
+++ b/tb/ecf_tile_tb.sv
@@ -72,6 +72,7 @@
   localparam int RATED_LATENCY_LIMIT = 220 - FIVE_LANE_SLICE + ecf_pkg::SLICE;
   localparam int STORE_JETS          = 16;
   localparam int ACCESS_CYCLES       = 4;
+  localparam int TAG_LAG             = 4;
 
   string       test_name   = "workload";
   int unsigned seed        = 1;
@@ -196,6 +197,8 @@
     longint unsigned acked;
     logic            has_ack;
     logic            dropped;
+    int unsigned     ack_result;
+    int unsigned     settle_result;
   } write_record_t;
 
   longint unsigned cycle = 0;
@@ -215,6 +218,10 @@
 
   limits_t         settled_limits     = DEFAULT_LIMITS;
   write_record_t   write_log[$];
+  write_record_t   control_log[$];
+  logic            settled_enable     = 1'b1;
+  logic [1:0]      enables_allowed    = 2'b10;
+  longint unsigned ready_low_cycle    = 0;
   int unsigned     next_write_id      = 1;
 
   bit              latency_checks     = 1'b0;
@@ -223,7 +230,10 @@
   longint unsigned last_result_cycle  = 0;
   int unsigned     results_seen       = 0;
   int unsigned     ambiguous_results  = 0;
+  int unsigned     passed_results     = 0;
+  int unsigned     silenced_results   = 0;
   logic [31:0]     result_log[$];
+  int unsigned     latency_log[$];
 
   int              core_low_edges     = 0;
   int              core_high_edges    = 0;
@@ -252,6 +262,49 @@
     end
   endfunction
 
+  // A CONTROL write is counted in results, not cycles. Results transferred
+  // before reg_req rises keep the old TAG_ENABLE, and the write is in force
+  // from the result after its settle count.
+  function automatic void fold_control_log(longint unsigned edge_index);
+    while (control_log.size() != 0 && control_log[0].has_ack && results_seen > control_log[0].settle_result) begin
+      settled_enable = control_log[0].data[0];
+      void'(control_log.pop_front());
+    end
+    enables_allowed                 = '0;
+    enables_allowed[settled_enable] = 1'b1;
+    foreach (control_log[index]) begin
+      if (control_log[index].issued >= edge_index)
+        break;
+      enables_allowed[control_log[index].data[0]] = 1'b1;
+    end
+  endfunction
+
+  function automatic bit enable_match(logic [31:0] word, logic [31:0] expected);
+    return (enables_allowed[1] && word === expected) || (enables_allowed[0] && word === tag_gated(expected, 1'b0));
+  endfunction
+
+  function automatic string enables_text();
+    return (enables_allowed == 2'b11) ? "0 or 1" : enables_allowed[1] ? "1" : "0";
+  endfunction
+
+  // The results that keep the old TAG_ENABLE after reg_ack come first, so
+  // the first one after it that shows the new setting puts the write in force
+  function automatic void control_result(logic [31:0] word, logic [31:0] expected);
+    logic enable;
+    if (word[3:2] != 0)
+      passed_results++;
+    if (word !== expected)
+      silenced_results++;
+    if (control_log.size() == 0 || !control_log[0].has_ack || results_seen <= control_log[0].ack_result)
+      return;
+    enable = control_log[0].data[0];
+    if (enable != settled_enable && tag_gated(expected, 1'b0) !== expected &&
+        word === tag_gated(expected, enable)) begin
+      settled_enable = enable;
+      void'(control_log.pop_front());
+    end
+  endfunction
+
   function automatic void close_jet(longint unsigned edge_index);
     expected_t entry;
     open_jet.count  = 5'(open_received);
@@ -323,32 +376,38 @@
 
     if (expected_queue.size() == 0) begin
       fail($sformatf("result %s with no complete jet outstanding", describe_result(word)));
+      latency_log.push_back(0);
       return;
     end
     entry = expected_queue.pop_front();
     outstanding--;
 
     fold_write_log(edge_index);
+    fold_control_log(edge_index);
     limits  = settled_limits;
     oldest  = result_word(entry.jet, entry.sums, limits);
     newest  = oldest;
-    matched = (word === oldest);
+    matched = enable_match(word, oldest);
     foreach (write_log[index]) begin
       if (matched || write_log[index].issued >= edge_index)
         break;
       limits = apply_write(limits, write_log[index]);
       newest = result_word(entry.jet, entry.sums, limits);
-      if (word === newest) begin
+      if (enable_match(word, newest)) begin
         matched = 1'b1;
         ambiguous_results++;
       end
     end
-    if (!matched)
-      fail($sformatf("result %s, expected %s%s (n %0d, E2 %0d, E3 %0d, pT sum %0d)", describe_result(word),
-                     describe_result(newest), (newest !== oldest) ? $sformatf(" or %08h", oldest) : "",
-                     entry.jet.count, entry.sums.e2, entry.sums.e3, entry.sums.pt_sum));
+    if (matched)
+      control_result(word, newest);
+    else
+      fail($sformatf("result %s, expected %s%s (n %0d, E2 %0d, E3 %0d, pT sum %0d, TAG_ENABLE %s)",
+                     describe_result(word), describe_result(tag_gated(newest, enables_allowed[1])),
+                     (newest !== oldest) ? $sformatf(" or %08h", oldest) : "", entry.jet.count, entry.sums.e2,
+                     entry.sums.e3, entry.sums.pt_sum, enables_text()));
 
     latency = int'(edge_index - entry.last_beat);
+    latency_log.push_back(latency);
     if (latency > latency_max)
       latency_max = latency;
     if (latency_checks) begin
@@ -369,9 +428,13 @@
     previous_rated = 1'b0;
     counts         = '0;
     settled_limits = DEFAULT_LIMITS;
+    settled_enable = 1'b1;
     for (int index = write_log.size() - 1; index >= 0; index--)
       if (write_log[index].has_ack)
         write_log.delete(index);
+    for (int index = control_log.size() - 1; index >= 0; index--)
+      if (control_log[index].has_ack)
+        control_log.delete(index);
   endfunction
 
   // ==========================================================================
@@ -435,6 +498,8 @@
       fail($sformatf("result %08h withdrawn or changed to %08h (valid %b) before its transfer", result_before,
                      result_data, result_valid));
     result_held   = core_reset_seen && rst_n && !core_quiet_window && result_valid === 1'b1 && !result_ready;
+    if (result_ready !== 1'b1)
+      ready_low_cycle = edge_index;
     result_before = result_data;
     if (core_reset_seen && result_valid === 1'b1 && result_ready && !core_quiet_window)
       check_result(result_data, edge_index);
@@ -619,6 +684,13 @@
     return -1;
   endfunction
 
+  function automatic int find_control(int unsigned id);
+    foreach (control_log[index])
+      if (control_log[index].id == id)
+        return index;
+    return -1;
+  endfunction
+
   // Inputs change right after a reg_clk edge, so the next access may follow
   // in the cycle after reg_ack. With release_after set, reg_req falls and the
   // fields change at the falling edge that many cycles after the request
@@ -658,7 +730,10 @@
       record.address = address;
       record.data    = data;
       record.issued  = cycle;
-      write_log.push_back(record);
+      if (address == ADDR_CONTROL)
+        control_log.push_back(record);
+      else
+        write_log.push_back(record);
     end
 
     acked     = 1'b0;
@@ -710,6 +785,17 @@
           write_log[index].dropped = 1'b1;
         end
       end
+      index = find_control(record.id);
+      if (index >= 0) begin
+        if (acked) begin
+          control_log[index].has_ack       = 1'b1;
+          control_log[index].acked         = cycle;
+          control_log[index].ack_result    = results_seen;
+          control_log[index].settle_result = results_seen + ((ready_low_cycle < record.issued) ? 0 : TAG_LAG);
+        end else begin
+          control_log[index].dropped = 1'b1;
+        end
+      end
     end
 
     // A request that a reset drops is withdrawn at the next falling edge,
@@ -820,6 +906,7 @@
     for (int address = 0; address < 256; address++)
       register_image[address] = '0;
     register_image[ADDR_ID]            = ID_BASE;
+    register_image[ADDR_CONTROL]       = 32'd1;
     register_image[ADDR_BIN_EDGE0]     = 32'd200;
     register_image[ADDR_BIN_EDGE0 + 1] = 32'd400;
     register_image[ADDR_BIN_EDGE0 + 2] = 32'd800;
@@ -832,6 +919,8 @@
       register_image[address] = {18'd0, data[13:0]};
     else if (address >= ADDR_D2_THR0 && address <= ADDR_D2_THR0 + 3)
       register_image[address] = {22'd0, data[9:0]};
+    else if (address == ADDR_CONTROL)
+      register_image[address] = {31'd0, data[0]};
   endfunction
 
   function automatic logic [31:0] counter_value(logic [7:0] address, counts_t snapshot);
@@ -960,6 +1049,27 @@
   endfunction
 
   // ==========================================================================
+  // Tag enable under traffic
+  // ==========================================================================
+
+  // TAG_ENABLE goes to 0 once the given number of results has left, and
+  // back to 1 at the second number
+  task automatic tags_off_between(int unsigned first, int unsigned last);
+    wait (results_seen >= first);
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
+    wait (results_seen >= last);
+    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
+  endtask
+
+  // Both settings must have shown in the results
+  function automatic void check_tags_seen();
+    note($sformatf("%0d results passed, %0d had their pass bits cleared by TAG_ENABLE", passed_results,
+                   silenced_results));
+    if (passed_results == 0 || silenced_results == 0)
+      fail("TAG_ENABLE at 1 passed no result, or at 0 cleared none");
+  endfunction
+
+  // ==========================================================================
   // Test: workload
   // ==========================================================================
 
@@ -974,7 +1084,11 @@
       jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 150, 1023));
       queue_jet(jet, 16, 16, 0, 0);
     end
+    fork
+      tags_off_between(jets / 4, jets * 5 / 8);
+    join_none
     wait_drained(jets * 200 + 2000);
+    check_tags_seen();
 
     if (results_seen < 2) begin
       fail("fewer than two results, no interval measured");
@@ -1057,6 +1171,16 @@
     ready_percent = 100;
   endtask
 
+  // TAG_ENABLE flips every few results and once in every stall, with the
+  // other bits of CONTROL random
+  logic        tags_on     = 1'b1;
+  int unsigned next_toggle = 6;
+
+  task automatic toggle_tags();
+    tags_on = !tags_on;
+    reg_write_word(ADDR_CONTROL, {31'(random_next(STREAM_REGISTER)), tags_on});
+  endtask
+
   task automatic status_during_stalls();
     logic [31:0] data;
     int unsigned blocked_before;
@@ -1073,8 +1197,12 @@
           if (data !== 32'h0000_0110)
             fail($sformatf("STATUS %08h with the store full, expected 00000110", data));
         end
+        toggle_tags();
         while (ready_hold && !traffic_done)
           reg_edge();
+      end else if (results_seen >= next_toggle) begin
+        toggle_tags();
+        next_toggle = results_seen + 6;
       end else if (random_chance(STREAM_REGISTER, 3)) begin
         reg_read(ADDR_JET_COUNT, data);
         check_counter_window(ADDR_JET_COUNT, data);
@@ -1151,6 +1279,8 @@
     wait_drained(30000);
     if (!ready_fell)
       fail("jet_in_ready never fell");
+    check_tags_seen();
+    reg_write_word(ADDR_CONTROL, 32'd1);
     single_triples(12);
     check_idle_registers();
   endtask
@@ -1406,6 +1536,8 @@
       reg_write_word(8'(ADDR_D2_THR0 + index), 32'd16);
       image_write(8'(ADDR_D2_THR0 + index), 32'd16);
     end
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    image_write(ADDR_CONTROL, 32'd1);
     check_idle_registers();
 
     for (int index = 0; index < 30; index++) begin
@@ -2108,6 +2240,318 @@
   endtask
 
   // ==========================================================================
+  // Test: tag enable
+  // ==========================================================================
+
+  localparam logic [31:0] PASSED = 32'h0000_0008;
+
+  int unsigned control_reads  = 0;
+  int unsigned lag_measured[$];
+
+  task automatic check_control(string label, logic [31:0] expected);
+    logic [31:0] data;
+    reg_read(ADDR_CONTROL, data);
+    control_reads++;
+    if (data !== expected)
+      fail($sformatf("CONTROL %s reads %08h, expected %08h", label, data, expected));
+  endtask
+
+  // Jets that pass under the default limits, so that every result shows
+  // TAG_ENABLE. They are drawn in one place, because each call of the
+  // reference arithmetic adds much to the compiled bench.
+  jet_t passing_pool[$];
+
+  task automatic fill_passing(int jets);
+    jet_t        jet;
+    logic [31:0] word;
+    while (passing_pool.size() < jets) begin
+      jet  = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 60, 1023));
+      word = result_word(jet, jet_sums(jet), DEFAULT_LIMITS);
+      if ((word & PASSED) == PASSED)
+        passing_pool.push_back(jet);
+    end
+  endtask
+
+  task automatic queue_passing(int jets, int gap_max);
+    if (passing_pool.size() < jets)
+      fail($sformatf("%0d passing jets left, %0d wanted", passing_pool.size(), jets));
+    for (int index = 0; index < jets && passing_pool.size() != 0; index++)
+      queue_jet(passing_pool.pop_front(), 16, 16, random_range(STREAM_JET, 0, gap_max), 0);
+  endtask
+
+  task automatic flush_then_passing(int jets);
+    flush_beats = 1'b1;
+    while (flush_beats)
+      @(posedge clk);
+    queue_passing(jets, 30);
+  endtask
+
+  // Pass bits of the results from index first on, as 1 for all set, 0 for
+  // none and x for some
+  function automatic string pass_pattern(int first);
+    string       text = "";
+    logic [31:0] bits;
+    for (int index = first; index < result_log.size(); index++) begin
+      bits = result_log[index] & PASSED;
+      text = {text, (bits == PASSED) ? "1" : (bits == 0) ? "0" : "x"};
+    end
+    return text;
+  endfunction
+
+  function automatic void check_passes(string label, int first, int results, logic value);
+    string expected = "";
+    for (int index = 0; index < results; index++)
+      expected = {expected, value ? "1" : "0"};
+    if (pass_pattern(first) != expected)
+      fail($sformatf("%s: pass bits %s, expected %s", label, pass_pattern(first), expected));
+  endfunction
+
+  // Reads of CONTROL after reads that leave bit 0 of the read data at 0 and at 1
+  task automatic control_after_reads();
+    logic [31:0] data;
+    check_control("first read after the reset", 32'd1);
+    reg_read(ADDR_STATUS, data);
+    check_read(ADDR_STATUS, data, 32'd0);
+    check_control("after a STATUS read of 0", 32'd1);
+    reg_read(ADDR_ID, data);
+    check_read(ADDR_ID, data, ID_BASE);
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    check_control("after an ID read and a write of 0", 32'd0);
+    reg_read(ADDR_ERROR_COUNT, data);
+    check_control("after an ERROR_COUNT read of 0", 32'd0);
+    reg_write_word(ADDR_CONTROL, 32'd1);
+  endtask
+
+  // Only bit 0 is stored, and only a write to 0x05 reaches it. Of the
+  // addresses one bit away, D2_THR1 (0x0D) and the pileup revision's AREA5
+  // (0x25) get values that leave the next jets' results as they are.
+  task automatic control_bits();
+    logic [31:0] patterns[6]   = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0002, 32'h8000_0001, 32'hAAAA_AAAA,
+                                   32'h5555_5555};
+    logic [7:0]  neighbours[8] = '{8'h04, 8'h07, 8'h01, 8'h0D, 8'h15, 8'h25, 8'h45, 8'h85};
+    logic [31:0] zeros[8]      = '{32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'd16, 32'hFFFF_FFFE,
+                                   32'hFFFF_FF00, 32'hFFFF_FFFE, 32'hFFFF_FFFE};
+    logic [31:0] ones[8]       = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd17, 32'hFFFF_FFFF, 32'd1,
+                                   32'hFFFF_FFFF, 32'hFFFF_FFFF};
+
+    foreach (patterns[index]) begin
+      reg_write_word(ADDR_CONTROL, patterns[index]);
+      check_control($sformatf("after a write of %08h", patterns[index]), {31'd0, patterns[index][0]});
+    end
+
+    for (int value = 1; value >= 0; value--) begin
+      if (value == 0)
+        reg_write_word(ADDR_CONTROL, 32'd0);
+      foreach (neighbours[index])
+        reg_write_word(neighbours[index], (value == 1) ? zeros[index] : ones[index]);
+      check_control($sformatf("at %0d after writes of %0d one address bit away", value, 1 - value), 32'(value));
+    end
+    reg_write_word(8'h0D, 32'd16);
+    reg_write_word(8'h25, 32'd0);
+    reg_write_word(ADDR_CONTROL, 32'd1);
+  endtask
+
+  // Each setting is written with the tile idle and every gated clock
+  // stopped, after a core reset so that both see the same jets from the same
+  // state. Only the pass bits may differ.
+  task automatic control_idle();
+    jet_t        jets[3];
+    int          first[2];
+    int unsigned latency[2][3];
+    logic [31:0] word[2][3];
+
+    foreach (jets[index])
+      jets[index] = passing_pool[index];
+    for (int value = 0; value < 2; value++) begin
+      wait_drained(3000);
+      core_reset_pulse(20);
+      wait_cycles(300);
+      reg_write_word(ADDR_CONTROL, 32'(value));
+      check_control($sformatf("written %0d with the tile idle", value), 32'(value));
+      wait_cycles(50);
+      first[value] = result_log.size();
+      foreach (jets[index])
+        queue_jet(jets[index], 16, 16, 0, 0);
+      wait_drained(3000);
+      check_passes($sformatf("idle write of %0d", value), first[value], 3, 1'(value));
+      for (int index = 0; index < 3; index++) begin
+        word[value][index]    = result_log[first[value] + index];
+        latency[value][index] = latency_log[first[value] + index];
+      end
+    end
+    for (int index = 0; index < 3; index++)
+      if ((word[0][index] | PASSED) !== word[1][index] || latency[0][index] != latency[1][index])
+        fail($sformatf("jet %0d gave %08h after %0d cycles with TAG_ENABLE 0 and %08h after %0d with 1", index,
+                       word[0][index], latency[0][index], word[1][index], latency[1][index]));
+  endtask
+
+  // CONTROL is written while four results wait with result_ready low. The
+  // offered result stays as it is (the monitor checks every cycle), and the
+  // first results after reg_ack may keep the old setting, at most TAG_LAG.
+  task automatic control_stalled(logic value);
+    logic [31:0] data;
+    logic [31:0] offered;
+    string       pattern;
+    string       expected;
+    int          first;
+    int          old_results;
+
+    latency_checks = 1'b0;
+    ready_hold     = 1'b1;
+    queue_passing(7, 0);
+    wait_cycles(900);
+    reg_read(ADDR_STATUS, data);
+    check_read(ADDR_STATUS, data, 32'h0000_0102);
+    check_control("after a STATUS read with two jets in the store", {31'd0, !value});
+    offered = result_data;
+    first   = result_log.size();
+    if (result_valid !== 1'b1 || (offered & PASSED) !== (value ? 32'd0 : PASSED))
+      fail($sformatf("offered result %s with results held, TAG_ENABLE %0d", describe_result(offered), !value));
+
+    reg_write_word(ADDR_CONTROL, {31'(random_next(STREAM_REGISTER)), value});
+    check_control($sformatf("written %0d with results held", value), {31'd0, value});
+    if (result_valid !== 1'b1 || result_data !== offered)
+      fail($sformatf("offered result %08h became %08h (valid %b) after the write", offered, result_data,
+                     result_valid));
+    ready_hold = 1'b0;
+    wait_drained(4000);
+    latency_checks = 1'b1;
+
+    pattern     = pass_pattern(first);
+    old_results = 0;
+    while (old_results < pattern.len() && pattern[old_results] == (value ? "0" : "1"))
+      old_results++;
+    expected = "";
+    for (int index = 0; index < 7; index++)
+      expected = {expected, ((index < TAG_LAG) != value) ? "1" : "0"};
+    lag_measured.push_back(old_results);
+    note($sformatf("write of %0d with results held: pass bits %s after reg_ack, %0d with the old setting",
+                   value, pattern, old_results));
+    if (pattern != expected)
+      fail($sformatf("write of %0d with four results held: pass bits %s after reg_ack, expected %s", value,
+                     pattern, expected));
+  endtask
+
+  // CONTROL at 0 while jets flow, then a core reset alone. The first access
+  // after the reset, from the first reg_clk cycle, reads 1 or writes 0.
+  task automatic control_core_reset(bit write_first);
+    int first;
+    int started;
+
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    started = results_seen;
+    queue_passing(14, 40);
+    wait (results_seen >= started + 3);
+    if (expected_queue.size() == 0)
+      fail("no jet in flight when the core reset was applied");
+    fork
+      core_reset_pulse(40);
+    join_none
+    @(negedge rst_n);
+    wait_cycles(10);
+    flush_then_passing(4);
+    @(posedge rst_n);
+    first = result_log.size();
+    reg_edge();
+    if (write_first) begin
+      reg_write_word(ADDR_CONTROL, 32'd0);
+      check_ack_after_reset("core", core_rise_time);
+      check_control("written 0 first after a core reset", 32'd0);
+    end else begin
+      check_control("read first after a core reset", 32'd1);
+      check_ack_after_reset("core", core_rise_time);
+    end
+    wait_drained(4000);
+    if (!write_first)
+      check_passes("jets after a core reset", first, 4, 1'b1);
+  endtask
+
+  // CONTROL at 0 while jets flow, then a register-port reset alone, which
+  // leaves it. The first access after the reset reads 0 or writes 1.
+  task automatic control_register_reset(bit write_first);
+    int first;
+
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    first = result_log.size();
+    queue_passing(10, 40);
+    wait (result_log.size() >= first + 2);
+    reg_wait(3);
+    register_reset_pulse(5);
+    reg_edge();
+    if (write_first) begin
+      reg_write_word(ADDR_CONTROL, 32'd1);
+      check_ack_after_reset("register-port", reg_rise_time);
+      check_control("written 1 first after a register-port reset", 32'd1);
+      wait_drained(4000);
+    end else begin
+      check_control("read first after a register-port reset", 32'd0);
+      check_ack_after_reset("register-port", reg_rise_time);
+      wait_drained(4000);
+      check_passes("jets across a register-port reset", first, 10, 1'b0);
+    end
+  endtask
+
+  task automatic control_both_resets();
+    int started;
+
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    started = results_seen;
+    queue_passing(8, 40);
+    wait (results_seen >= started + 2);
+    fork
+      core_reset_pulse(50);
+    join_none
+    @(negedge rst_n);
+    wait_cycles(10);
+    flush_then_passing(3);
+    register_reset_pulse(4);
+    if (!rst_n)
+      @(posedge rst_n);
+    reg_edge();
+    check_control("read first after both resets", 32'd1);
+    wait_drained(4000);
+  endtask
+
+  task automatic test_control();
+    latency_checks = 1'b1;
+    fill_passing(84);
+    control_after_reads();
+    control_bits();
+    control_idle();
+    for (int value = 0; value < 2; value++)
+      control_stalled(1'(value));
+    for (int write_first = 0; write_first < 2; write_first++) begin
+      control_core_reset(1'(write_first));
+      control_register_reset(1'(write_first));
+    end
+    control_both_resets();
+
+    wait_drained(4000);
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    check_control("at the end", 32'd1);
+    check_idle_registers();
+    note($sformatf("%0d reads of CONTROL, results with the old setting after reg_ack: %0d and %0d, bound %0d",
+                   control_reads, lag_measured[0], lag_measured[1], TAG_LAG));
+    check_tags_seen();
+  endtask
+
+  // The test runs as a process of its own, so that the compiled main
+  // process does not grow with it
+  bit control_start = 1'b0;
+  bit control_done  = 1'b0;
+
+  initial begin : control_process
+    wait (control_start);
+    test_control();
+    control_done = 1'b1;
+  end
+
+  task automatic run_control();
+    control_start = 1'b1;
+    wait (control_done);
+  endtask
+
+  // ==========================================================================
   // Test: model vectors
   // ==========================================================================
 
@@ -2187,6 +2631,7 @@
       "malformed":  watchdog_us = 120.0;
       "reg_reset":  watchdog_us = 60.0;
       "model":      watchdog_us = 200.0;
+      "control":    watchdog_us = 120.0;
       default:      watchdog_us = 40.0;
     endcase
     fork
@@ -2218,6 +2663,7 @@
       "reg_reset":  test_reg_reset();
       "model":      test_model();
       "error_pass": test_error_pass();
+      "control":    run_control();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
