// ============================================================================
// ecf_tile_scan_tb.sv  Shift test of every scan chain in the netlist
// ============================================================================

module ecf_tile_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports and the netlist
  // ==========================================================================

  localparam int  CHAINS      = 8;
  localparam real PERIOD_NS   = 10.0;
  localparam int  MARKER_BITS = 32;
  localparam int  RANDOM_BITS = 64;

  logic              clock    = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs rest, because every register takes its scan input
  ecf_tile dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .reg_clk      (clock),
    .reg_rst_n    (1'b1),
    .jet_in_valid (1'b0),
    .jet_in_data  (32'd0),
    .jet_in_ready (),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .pass_in      (320'd0),
    .pass_out     (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run in phase at the tester's 10 ns
  always #(PERIOD_NS / 2.0) clock = ~clock;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    bits;
    int    flip;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table, give +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "chain %d length %d inverted %d\n", chain, bits, flip) != 3 || chain != index || bits < 1)
        $fatal(1, "%s: no valid line for chain %0d", path, index);
      length[index]   = bits;
      inverted[index] = flip[0];
    end
    $fclose(file);

    longest = 0;
    foreach (length[index])
      if (length[index] > longest)
        longest = length[index];
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets zeros that flush it, a walking one whose arrival gives
  // the length, alternating bits longer than any chain, a random word of its
  // own, and zeros that shift the rest out.
  bit stream [CHAINS][$];
  int marker;

  task automatic build_patterns();
    logic [RANDOM_BITS-1:0] word;

    marker = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word = {$urandom, $urandom};
      $display("INFO  chain %0d: %0d flops, inverted %0d, random word %h", chain, length[chain], inverted[chain], word);
      repeat (longest)
        stream[chain].push_back(1'b0);
      stream[chain].push_back(1'b1);
      repeat (MARKER_BITS - 1)
        stream[chain].push_back(1'b0);
      for (int bit_index = 0; bit_index <= longest; bit_index++)
        stream[chain].push_back(bit_index[0]);
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++)
        stream[chain].push_back(word[bit_index]);
      repeat (longest)
        stream[chain].push_back(1'b0);
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   arrival    [CHAINS];
  logic flushed    [CHAINS];
  bit   failed;

  // After shift k the chain's last flop holds the bit given before shift
  // k - length + 1, so scan_out is compared from shift number length on.
  // The marker's arrival is the first change from the flushed value, which
  // does not rest on the table's polarity.
  task automatic shift_all();
    logic expected;
    int   shifts;

    shifts = stream[0].size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      arrival[chain]    = -1;
    end

    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][shift - 1];
      @(posedge clock);
      @(negedge clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain])
          continue;
        expected = stream[chain][shift - length[chain]] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4)
            $display("ERROR chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
        end
        if (shift == marker)
          flushed[chain] = scan_out[chain];
        if (arrival[chain] < 0 && shift > marker && scan_out[chain] !== flushed[chain])
          arrival[chain] = shift - marker;
      end
    end
  endtask

  task automatic report();
    bit ok;

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      ok = mismatches[chain] == 0 && arrival[chain] == length[chain];
      failed |= !ok;
      $display("%s shift %0d      %0d flops, %s, %0d of %0d bits wrong",
               ok ? "PASS " : "FAIL ", chain, length[chain],
               arrival[chain] < 0 ? "no marker" : $sformatf("marker after %0d shifts", arrival[chain]),
               mismatches[chain], compared[chain]);
    end
  endtask

  initial begin
    read_chains();
    build_patterns();
    shift_all();
    report();
    if (failed)
      $error("scan shift failed");
    $finish;
  end

  // The run takes about three chain lengths of shifts
  initial begin
    #(PERIOD_NS * 20000.0);
    $fatal(1, "time-out after 20000 shifts");
  end

endmodule
