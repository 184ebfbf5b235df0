// ============================================================================
// ecf_tile_tb.sv  Self-checking top-level testbench of the tile
// ============================================================================

module ecf_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecf_ref_pkg::*;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         reg_clk      = 1'b0;
  logic         reg_rst_n    = 1'b0;
  logic         jet_in_valid = 1'b0;
  logic [31:0]  jet_in_data  = '0;
  logic         jet_in_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         result_ready = 1'b0;
  logic [319:0] pass_in      = '0;
  logic [319:0] pass_out;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en      = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;

  ecf_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .jet_in_valid (jet_in_valid),
    .jet_in_data  (jet_in_data),
    .jet_in_ready (jet_in_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .pass_in      (pass_in),
    .pass_out     (pass_out),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Options, errors and random streams
  // ==========================================================================

  // The specification's bounds are stated for a slice of 112 cycles, and
  // every cycle of a shorter slice comes off them
  localparam int FIVE_LANE_SLICE     = 112;
  localparam int RATED_SPACING       = ecf_pkg::SLICE;
  localparam int INTERVAL_LIMIT      = ecf_pkg::SLICE;
  localparam int IDLE_LATENCY_LIMIT  = 204 - FIVE_LANE_SLICE + ecf_pkg::SLICE;
  localparam int RATED_LATENCY_LIMIT = 220 - FIVE_LANE_SLICE + ecf_pkg::SLICE;
  localparam int STORE_JETS          = 16;
  localparam int ACCESS_CYCLES       = 4;

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         period_ns   = 0.943;
  real         clk_high_ns = 0.472;
  real         clk_low_ns  = 0.471;
  bit          slow_core   = 1'b0;
  real         reg_phase_ns;
  real         watchdog_us = 100.0;

  int          error_count = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %s: %s", now_text(), message);
  endfunction

  function automatic void note(string message);
    $display("INFO  %s", message);
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash = 2166136261;
    for (int index = 0; index < text.len(); index++)
      hash = (hash ^ text[index]) * 16777619;
    return hash;
  endfunction

  task automatic read_options();
    int unsigned hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    set_core_period(period_ns);

    // The register clock starts at a phase that differs from run to run
    hash         = text_hash(test_name) + seed * 7919;
    reg_phase_ns = 0.113 + real'(hash % 9731) / 1000.0;

    random_seed(STREAM_JET, seed, text_hash(test_name));
    random_seed(STREAM_BEAT, seed, 0);
    random_seed(STREAM_READY, seed, 0);
    random_seed(STREAM_PASS, seed, 0);
    random_seed(STREAM_REGISTER, seed, 0);
    random_seed(STREAM_PATTERN, seed, 0);
    random_seed(STREAM_NOISE, seed, 0);

    note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns",
                   test_name, seed, period_ns, reg_phase_ns));
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  // The core clock may be slowed for a while, to 1.6 times the frequency of reg_clk
  function automatic void set_core_period(real period);
    clk_high_ns  = $floor(period * 500.0 + 0.5) / 1000.0;
    clk_low_ns   = period - clk_high_ns;
    slow_core    = period > period_ns * 1.01;
  endfunction

  task automatic drive_core_clock();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic drive_register_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  endtask

  task automatic watchdog();
    string follow;
    if ($value$plusargs("then=%s", follow))
      watchdog_us += 40.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    jet_t            jet;
    sums_t           sums;
    longint unsigned last_beat;
    logic            idle;
    logic            rated;
  } expected_t;

  typedef struct packed {
    int unsigned jets;
    int unsigned results;
    int unsigned malformed;
    int unsigned strays;
  } counts_t;

  typedef struct packed {
    int unsigned     id;
    logic [7:0]      address;
    logic [31:0]     data;
    longint unsigned issued;
    longint unsigned acked;
    logic            has_ack;
    logic            dropped;
  } write_record_t;

  longint unsigned cycle = 0;

  expected_t       expected_queue[$];
  counts_t         counts             = '0;
  int unsigned     outstanding        = 0;

  bit              jet_open           = 1'b0;
  jet_t            open_jet           = '0;
  int unsigned     open_expected      = 0;
  int unsigned     open_received      = 0;
  logic            open_idle          = 1'b0;
  logic            open_rated         = 1'b0;
  bit              previous_rated     = 1'b0;
  longint unsigned last_header_cycle  = 0;

  limits_t         settled_limits     = DEFAULT_LIMITS;
  write_record_t   write_log[$];
  int unsigned     next_write_id      = 1;

  bit              latency_checks     = 1'b0;
  int unsigned     latency_max        = 0;
  longint unsigned first_result_cycle = 0;
  longint unsigned last_result_cycle  = 0;
  int unsigned     results_seen       = 0;
  int unsigned     ambiguous_results  = 0;
  logic [31:0]     result_log[$];

  int              core_low_edges     = 0;
  int              core_high_edges    = 0;
  bit              core_reset_seen    = 1'b0;
  bit              core_quiet_window  = 1'b0;
  bit              ready_fell         = 1'b0;
  int unsigned     blocked_edges      = 0;

  // ==========================================================================
  // Reference bookkeeping
  // ==========================================================================

  function automatic limits_t apply_write(limits_t limits, write_record_t record);
    if (record.address >= ADDR_BIN_EDGE0 && record.address <= ADDR_BIN_EDGE0 + 2)
      limits.bin_edge[record.address - ADDR_BIN_EDGE0] = record.data[13:0];
    else if (record.address >= ADDR_D2_THR0 && record.address <= ADDR_D2_THR0 + 3)
      limits.d2_threshold[record.address - ADDR_D2_THR0] = record.data[9:0];
    return limits;
  endfunction

  // Writes become part of the settled state 16 cycles after their reg_ack
  function automatic void fold_write_log(longint unsigned edge_index);
    while (write_log.size() != 0 && write_log[0].has_ack && edge_index > write_log[0].acked + 16) begin
      settled_limits = apply_write(settled_limits, write_log[0]);
      void'(write_log.pop_front());
    end
  endfunction

  function automatic void close_jet(longint unsigned edge_index);
    expected_t entry;
    open_jet.count  = 5'(open_received);
    entry.jet       = open_jet;
    entry.sums      = jet_sums(open_jet);
    entry.last_beat = edge_index;
    entry.idle      = open_idle;
    entry.rated     = open_rated;
    expected_queue.push_back(entry);
    if (open_jet.error && counts.malformed < 65535)
      counts.malformed++;
    jet_open = 1'b0;
  endfunction

  function automatic void accept_beat(logic [31:0] data, longint unsigned edge_index);
    int unsigned header_count;
    if (data[31]) begin
      if (jet_open) begin
        open_jet.error = 1'b1;
        close_jet(edge_index);
      end
      header_count   = data[28:24];
      open_jet       = '0;
      open_jet.tag   = data[15:8];
      open_jet.error = header_count > MAX_CONSTITUENTS;
      open_expected  = (header_count > MAX_CONSTITUENTS) ? MAX_CONSTITUENTS : header_count;
      open_received  = 0;
      open_idle      = (outstanding == 0);
      open_rated     = open_idle || (previous_rated && edge_index - last_header_cycle >= RATED_SPACING);
      previous_rated    = open_rated;
      last_header_cycle = edge_index;
      outstanding++;
      counts.jets++;
      jet_open = 1'b1;
      if (open_expected == 0)
        close_jet(edge_index);
    end else if (!jet_open) begin
      if (counts.strays < 65535)
        counts.strays++;
    end else begin
      open_jet.pt[open_received]  = data[25:16];
      open_jet.eta[open_received] = data[15:8];
      open_jet.phi[open_received] = data[7:0];
      open_received++;
      if (open_received == open_expected)
        close_jet(edge_index);
    end
  endfunction

  function automatic string describe_result(logic [31:0] word);
    return $sformatf("%08h (tag %02h d2 %0d pass %0d empty %0d error %0d reserved %03h)", word, word[31:24],
                     $signed(word[23:14]), word[3], word[1], word[0], {word[13:4], word[2]});
  endfunction

  function automatic void check_result(logic [31:0] word, longint unsigned edge_index);
    expected_t   entry;
    limits_t     limits;
    logic [31:0] oldest;
    logic [31:0] newest;
    bit          matched;
    int unsigned latency;

    results_seen++;
    counts.results++;
    if (first_result_cycle == 0)
      first_result_cycle = edge_index;
    last_result_cycle = edge_index;
    result_log.push_back(word);

    if (expected_queue.size() == 0) begin
      fail($sformatf("result %s with no complete jet outstanding", describe_result(word)));
      return;
    end
    entry = expected_queue.pop_front();
    outstanding--;

    fold_write_log(edge_index);
    limits  = settled_limits;
    oldest  = result_word(entry.jet, entry.sums, limits);
    newest  = oldest;
    matched = (word === oldest);
    foreach (write_log[index]) begin
      if (matched || write_log[index].issued >= edge_index)
        break;
      limits = apply_write(limits, write_log[index]);
      newest = result_word(entry.jet, entry.sums, limits);
      if (word === newest) begin
        matched = 1'b1;
        ambiguous_results++;
      end
    end
    if (!matched)
      fail($sformatf("result %s, expected %s%s (n %0d, E2 %0d, E3 %0d, pT sum %0d)", describe_result(word),
                     describe_result(newest), (newest !== oldest) ? $sformatf(" or %08h", oldest) : "",
                     entry.jet.count, entry.sums.e2, entry.sums.e3, entry.sums.pt_sum));

    latency = int'(edge_index - entry.last_beat);
    if (latency > latency_max)
      latency_max = latency;
    if (latency_checks) begin
      if (entry.idle && latency > IDLE_LATENCY_LIMIT)
        fail($sformatf("jet tag %02h (n %0d) found the tile idle and took %0d cycles", entry.jet.tag,
                       entry.jet.count, latency));
      else if (entry.rated && latency > RATED_LATENCY_LIMIT)
        fail($sformatf("jet tag %02h (n %0d) at the rated spacing took %0d cycles", entry.jet.tag,
                       entry.jet.count, latency));
    end
  endfunction

  // Every core register, the parser and the jets in flight start again
  function automatic void core_reset_released();
    expected_queue.delete();
    jet_open       = 1'b0;
    outstanding    = 0;
    previous_rated = 1'b0;
    counts         = '0;
    settled_limits = DEFAULT_LIMITS;
    for (int index = write_log.size() - 1; index >= 0; index--)
      if (write_log[index].has_ack)
        write_log.delete(index);
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  logic [319:0] pass_previous = '0;
  logic [319:0] pass_earlier  = '0;
  int unsigned  pass_edges    = 0;
  bit           result_held   = 1'b0;
  logic [31:0]  result_before = '0;

  always @(posedge clk) begin : core_monitor
    longint unsigned edge_index;
    edge_index = cycle + 1;
    cycle <= edge_index;

    // reset windows
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_seen = 1'b1;
    end else begin
      if (core_low_edges != 0)
        core_reset_released();
      core_low_edges = 0;
      core_high_edges++;
    end
    core_quiet_window = (core_low_edges >= 4) || (core_reset_seen && core_high_edges >= 1 && core_high_edges <= 3);

    // unknown and reset-state outputs
    if (core_reset_seen) begin
      if ($isunknown(jet_in_ready) || $isunknown(result_valid))
        fail($sformatf("jet_in_ready %b or result_valid %b unknown", jet_in_ready, result_valid));
      else if (result_valid && $isunknown(result_data))
        fail($sformatf("result_data %h unknown while valid", result_data));
    end
    if (core_quiet_window && (jet_in_ready === 1'b1 || result_valid === 1'b1))
      fail($sformatf("jet_in_ready %b, result_valid %b while the core is in reset", jet_in_ready, result_valid));

    // input stream
    if (core_reset_seen && jet_in_valid && jet_in_ready === 1'b1 && rst_n && !core_quiet_window)
      accept_beat(jet_in_data, edge_index);

    if (core_reset_seen && rst_n && core_high_edges > 8) begin
      if (jet_in_ready === 1'b0 && outstanding + 1 < STORE_JETS)
        fail($sformatf("jet_in_ready low with %0d jets in the tile", outstanding));
      if (jet_in_valid && jet_in_ready === 1'b0) begin
        ready_fell = 1'b1;
        blocked_edges++;
      end else begin
        blocked_edges = 0;
      end
    end else begin
      blocked_edges = 0;
    end

    // result stream, held until it is transferred
    if (result_held && rst_n && (result_valid !== 1'b1 || result_data !== result_before))
      fail($sformatf("result %08h withdrawn or changed to %08h (valid %b) before its transfer", result_before,
                     result_data, result_valid));
    result_held   = core_reset_seen && rst_n && !core_quiet_window && result_valid === 1'b1 && !result_ready;
    result_before = result_data;
    if (core_reset_seen && result_valid === 1'b1 && result_ready && !core_quiet_window)
      check_result(result_data, edge_index);

    // pass-through, two stages
    if (pass_edges >= 2 && pass_out !== pass_earlier)
      fail($sformatf("pass_out differs from pass_in two cycles earlier in bits %h", pass_out ^ pass_earlier));
    pass_earlier = pass_previous;
    pass_previous = pass_in;
    pass_edges++;
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  typedef struct packed {
    logic [31:0]     data;
    int unsigned     gap;
    longint unsigned at_cycle;
  } beat_t;

  beat_t       beat_queue[$];
  bit          presenting    = 1'b0;
  bit          gap_loaded    = 1'b0;
  int unsigned gap_left      = 0;
  bit          flush_beats   = 1'b0;
  bit          idle_noise    = 1'b0;
  int          ready_percent = 100;
  bit          ready_hold    = 1'b0;

  always @(posedge clk) begin : jet_driver
    if (jet_in_valid && jet_in_ready === 1'b1) begin
      void'(beat_queue.pop_front());
      presenting = 1'b0;
      gap_loaded = 1'b0;
    end
    if (flush_beats) begin
      beat_queue.delete();
      presenting  = 1'b0;
      gap_loaded  = 1'b0;
      flush_beats = 1'b0;
    end
    if (!presenting && beat_queue.size() != 0) begin
      if (!gap_loaded) begin
        gap_left   = beat_queue[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left != 0)
        gap_left--;
      else if (cycle + 1 >= beat_queue[0].at_cycle)
        presenting = 1'b1;
    end
    jet_in_valid <= presenting;
    if (presenting)
      jet_in_data <= beat_queue[0].data;
    else if (idle_noise)
      jet_in_data <= 32'(random_next(STREAM_NOISE));
  end

  always @(posedge clk) begin : result_driver
    if (ready_hold)
      result_ready <= 1'b0;
    else if (ready_percent >= 100)
      result_ready <= 1'b1;
    else
      result_ready <= random_chance(STREAM_READY, ready_percent);
  end

  // About a quarter of the bus toggles in each cycle
  always @(posedge clk) begin : pass_driver
    logic [319:0] next_pass;
    next_pass = pass_in;
    for (int lane = 0; lane < 10; lane++)
      if (random_chance(STREAM_PASS, 50))
        next_pass[lane * 32 +: 32] = 32'(random_next(STREAM_PASS));
    pass_in <= next_pass;
  end

  task automatic queue_beat(logic [31:0] data, int unsigned gap, longint unsigned at_cycle);
    beat_t beat;
    beat.data     = data;
    beat.gap      = gap;
    beat.at_cycle = at_cycle;
    beat_queue.push_back(beat);
  endtask

  // The header may announce a count other than the beats that follow
  task automatic queue_jet(jet_t jet, int header_count, int beats, int unsigned gap, longint unsigned at_cycle,
                           int gap_percent = 0, int gap_max = 0);
    queue_beat(header_beat(STREAM_BEAT, header_count, jet.tag), gap, at_cycle);
    for (int c = 0; c < beats; c++)
      queue_beat(constituent_beat(STREAM_BEAT, jet, c % MAX_CONSTITUENTS),
                 random_chance(STREAM_BEAT, gap_percent) ? random_range(STREAM_BEAT, 1, gap_max) : 0, 0);
  endtask

  task automatic queue_stray(int unsigned gap);
    jet_t jet;
    jet = make_jet(STREAM_JET, 1, SHAPE_UNIFORM, 1023);
    queue_beat(constituent_beat(STREAM_BEAT, jet, 0), gap, 0);
  endtask

  function automatic shape_t random_shape(stream_t stream);
    int draw;
    draw = random_range(stream, 0, 99);
    if (draw < 70)
      return SHAPE_REALISTIC;
    if (draw < 80)
      return SHAPE_UNIFORM;
    if (draw < 85)
      return SHAPE_WIDE;
    if (draw < 89)
      return SHAPE_EXTREME;
    if (draw < 93)
      return SHAPE_COLLINEAR;
    if (draw < 97)
      return SHAPE_TWO_HARD;
    return SHAPE_NEEDLE;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int settled = 0;
    int waited  = 0;
    while (settled < 2) begin
      @(posedge clk);
      if (beat_queue.size() == 0 && !presenting && expected_queue.size() == 0 && !jet_open)
        settled++;
      else
        settled = 0;
      if (++waited > limit) begin
        fail($sformatf("tile not drained after %0d cycles: %0d beats unsent, %0d results missing", limit,
                       beat_queue.size(), expected_queue.size()));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  realtime         reg_edge_time   = -1.0;
  realtime         busy_since      = 1.0e15;
  realtime         busy_until      = -1.0;
  realtime         previous_since  = 1.0e15;
  realtime         previous_until  = -1.0;
  counts_t         issue_counts    = '0;
  counts_t         ack_counts      = '0;
  realtime         ack_time        = 0.0;

  int              reg_low_edges       = 0;
  int              reg_high_edges      = 0;
  int              reg_reset_length    = 0;
  int              core_low_reg_edges  = 0;
  bit              reg_reset_seen      = 1'b0;
  longint unsigned last_ack_edge       = 0;
  longint unsigned quiet_since         = 0;
  logic [31:0]     rdata_before        = '0;

  task automatic reg_edge();
    @(posedge reg_clk);
    reg_edge_time = $realtime;
  endtask

  // Number of the latest reg_clk edge, from the time
  function automatic longint unsigned reg_edge_number();
    return longint'($floor(($realtime - reg_phase_ns) / 10.0 + 0.001));
  endfunction

  task automatic reg_wait(int count);
    repeat (count) reg_edge();
  endtask

  function automatic int find_write(int unsigned id);
    foreach (write_log[index])
      if (write_log[index].id == id)
        return index;
    return -1;
  endfunction

  // Inputs change right after a reg_clk edge, so the next access may follow
  // in the cycle after reg_ack. With release_after set, reg_req falls and the
  // fields change at the falling edge that many cycles after the request
  // starts. A change made just after a rising edge can reach the design's
  // registers at that very edge in some simulators.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, input int release_after = -1);
    int              waited;
    int              index;
    write_record_t   record;
    longint unsigned issue_edge;
    longint unsigned start_edge;
    logic [31:0]     rdata_issued;
    bit              quiet;

    if ($realtime != reg_edge_time)
      reg_edge();
    while (!reg_rst_n)
      reg_edge();

    reg_req      <= 1'b1;
    reg_write    <= write;
    reg_addr     <= address;
    reg_wdata    <= data;
    issue_edge    = reg_edge_number();
    rdata_issued  = reg_rdata;
    quiet         = reg_reset_seen && issue_edge > quiet_since + 24;

    previous_since = busy_since;
    previous_until = busy_until;
    busy_since     = $realtime;
    busy_until     = 1.0e15;
    issue_counts   = counts;
    if (write) begin
      record         = '0;
      record.id      = next_write_id++;
      record.address = address;
      record.data    = data;
      record.issued  = cycle;
      write_log.push_back(record);
    end

    acked     = 1'b0;
    read_data = 'x;
    waited    = 0;
    while (!acked) begin
      reg_edge();
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        acked        = 1'b1;
        read_data    = reg_rdata;
        ack_counts   = counts;
        ack_time     = $realtime;
      end else if (++waited > 3000) begin
        fail($sformatf("access to %02h never acknowledged", address));
        break;
      end
      if (waited == release_after) begin
        @(negedge reg_clk);
        reg_req   <= 1'b0;
        reg_write <= 1'(random_next(STREAM_REGISTER));
        reg_addr  <= 8'(random_next(STREAM_REGISTER));
        reg_wdata <= 32'(random_next(STREAM_REGISTER));
      end
    end
    busy_until = $realtime;
    if (acked && write && reg_rdata !== rdata_issued && reg_low_edges == 0)
      fail($sformatf("write to %02h changed reg_rdata from %08h to %08h", address, rdata_issued, reg_rdata));

    // At the rated clocks reg_ack comes four reg_clk cycles after the request
    // starts, and the next request starts two cycles after the last reg_ack
    if (acked && quiet && quiet_since < issue_edge && !slow_core) begin
      start_edge = (issue_edge + 1 > last_ack_edge + 2) ? issue_edge + 1 : last_ack_edge + 2;
      if (reg_edge_number() != start_edge + ACCESS_CYCLES)
        fail($sformatf("access to %02h acknowledged %0d reg_clk cycles after it started, not %0d", address,
                       int'(reg_edge_number() - start_edge), ACCESS_CYCLES));
    end
    if (acked)
      last_ack_edge = reg_edge_number();

    if (write) begin
      index = find_write(record.id);
      if (index >= 0) begin
        if (acked) begin
          write_log[index].has_ack = 1'b1;
          write_log[index].acked   = cycle;
        end else begin
          write_log[index].dropped = 1'b1;
        end
      end
    end

    // A request that a reset drops is withdrawn at the next falling edge,
    // since the port may still take it at the edge where the reset is seen
    if (!acked && !reg_rst_n)
      @(negedge reg_clk);
    reg_req   <= 1'b0;
    reg_write <= 1'(random_next(STREAM_REGISTER));
    reg_addr  <= 8'(random_next(STREAM_REGISTER));
    reg_wdata <= 32'(random_next(STREAM_REGISTER));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    reg_access(1'b1, address, data, unused, acked);
  endtask

  // reg_req falls and the fields change in the cycle after the request
  // starts, and the access still runs once with the fields it started with
  task automatic reg_released(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    bit acked;
    reg_wait(3);
    reg_access(write, address, data, read_data, acked, 1);
    if (!acked)
      fail($sformatf("released access to %02h never acknowledged", address));
    reg_wait(12);
    if (reg_ack !== 1'b0)
      fail($sformatf("released access to %02h acknowledged again", address));
  endtask

  // A write dropped by a register-port reset was performed or not
  function automatic void resolve_dropped(bit performed);
    for (int index = write_log.size() - 1; index >= 0; index--)
      if (write_log[index].dropped) begin
        if (performed) begin
          write_log[index].dropped = 1'b0;
          write_log[index].has_ack = 1'b1;
          write_log[index].acked   = cycle;
        end else begin
          write_log.delete(index);
        end
      end
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] data, logic [31:0] expected);
    if (data !== expected)
      fail($sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
  endfunction

  always @(posedge reg_clk) begin : register_monitor
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 3)
        reg_reset_seen = 1'b1;
    end else begin
      if (reg_low_edges != 0)
        reg_reset_length = reg_low_edges;
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (!rst_n)
      core_low_reg_edges++;
    else
      core_low_reg_edges = 0;
    if (reg_low_edges != 0 || !rst_n)
      quiet_since = reg_edge_number();

    // reg_rdata changes only with reg_ack, and a reset of the register side clears it
    if (reg_reset_seen && reg_high_edges == 2 && reg_reset_length >= 3 && reg_rdata !== '0)
      fail($sformatf("reg_rdata %08h after the register-port reset", reg_rdata));
    if (reg_reset_seen && reg_high_edges > 2 && reg_rdata !== rdata_before && reg_ack !== 1'b1)
      fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", rdata_before, reg_rdata));
    rdata_before = reg_rdata;

    if (reg_reset_seen) begin
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack %b unknown", reg_ack));
      end else if (reg_ack) begin
        if (reg_low_edges >= 4)
          fail("reg_ack high in the register-port reset");
        else if (core_low_reg_edges >= 6)
          fail("reg_ack high while the core is in reset");
        else if (reg_low_edges == 0 &&
                 !($realtime > busy_since && $realtime <= busy_until) &&
                 !($realtime > previous_since && $realtime <= previous_until))
          fail("reg_ack with no request");
        if ($isunknown(reg_rdata))
          fail($sformatf("reg_rdata %h unknown with reg_ack", reg_rdata));
      end
    end
  end

  // ==========================================================================
  // Register expectations
  // ==========================================================================

  logic [31:0] register_image [0:255];

  function automatic void image_reset();
    for (int address = 0; address < 256; address++)
      register_image[address] = '0;
    register_image[ADDR_ID]            = ID_BASE;
    register_image[ADDR_BIN_EDGE0]     = 32'd200;
    register_image[ADDR_BIN_EDGE0 + 1] = 32'd400;
    register_image[ADDR_BIN_EDGE0 + 2] = 32'd800;
    for (int index = 0; index < 4; index++)
      register_image[ADDR_D2_THR0 + index] = 32'd16;
  endfunction

  function automatic void image_write(logic [7:0] address, logic [31:0] data);
    if (address >= ADDR_BIN_EDGE0 && address <= ADDR_BIN_EDGE0 + 2)
      register_image[address] = {18'd0, data[13:0]};
    else if (address >= ADDR_D2_THR0 && address <= ADDR_D2_THR0 + 3)
      register_image[address] = {22'd0, data[9:0]};
  endfunction

  function automatic logic [31:0] counter_value(logic [7:0] address, counts_t snapshot);
    case (address)
      ADDR_JET_COUNT:    return snapshot.jets;
      ADDR_RESULT_COUNT: return snapshot.results;
      ADDR_ERROR_COUNT:  return {snapshot.strays[15:0], snapshot.malformed[15:0]};
      default:           return '0;
    endcase
  endfunction

  // A counter read while traffic flows lies between its values at the request and at reg_ack
  function automatic void check_counter_window(logic [7:0] address, logic [31:0] data);
    logic [31:0] low;
    logic [31:0] high;
    bit          in_range;
    low  = counter_value(address, issue_counts);
    high = counter_value(address, ack_counts);
    if (address == ADDR_ERROR_COUNT)
      in_range = data[15:0] >= low[15:0] && data[15:0] <= high[15:0] &&
               data[31:16] >= low[31:16] && data[31:16] <= high[31:16];
    else
      in_range = data >= low && data <= high;
    if (!in_range)
      fail($sformatf("read of %02h gave %08h, outside %08h to %08h", address, data, low, high));
  endfunction

  function automatic void check_status_shape(logic [31:0] data);
    if (data[31:9] != 0 || data[7:5] != 0 || data[4:0] > STORE_JETS)
      fail($sformatf("STATUS %08h has bits outside its fields", data));
  endfunction

  task automatic check_idle_registers();
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check_read(ADDR_STATUS, data, 32'd0);
    reg_read(ADDR_JET_COUNT, data);
    check_read(ADDR_JET_COUNT, data, counts.jets);
    reg_read(ADDR_RESULT_COUNT, data);
    check_read(ADDR_RESULT_COUNT, data, counts.results);
    reg_read(ADDR_ERROR_COUNT, data);
    check_read(ADDR_ERROR_COUNT, data, {counts.strays[15:0], counts.malformed[15:0]});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime reg_rise_time  = 0.0;

  // A request held from the first reg_clk cycle after a reset pin rises is
  // acknowledged at most 16 reg_clk cycles after the rise
  function automatic void check_ack_after_reset(string domain, realtime rise_time);
    int cycles;
    cycles = int'($ceil((ack_time - rise_time) / 10.0));
    note($sformatf("first access after the %s reset acknowledged in cycle %0d after the rise", domain, cycles));
    if (cycles > 16)
      fail($sformatf("first access after the %s reset acknowledged only in cycle %0d", domain, cycles));
  endfunction

  task automatic release_resets();
    reg_wait(3);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    wait_cycles(12);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n          = 1'b0;
    core_fall_time = $realtime;
    repeat (low_cycles) @(negedge clk);
    rst_n          = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic register_reset_pulse(int low_edges);
    reg_rst_n = 1'b0;
    reg_wait(low_edges);
    #(2.0 + 0.37 * real'(low_edges));
    reg_rst_n     = 1'b1;
    reg_rise_time = $realtime;
  endtask

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // Armed with every lane idle, in the workload and random runs. Only the
  // extra bench of the sign-off configuration binds the checker.
  task automatic arm_lane_gate_check();
    ecf_gate_check_pkg::period_ns = period_ns;
    ecf_gate_check_pkg::armed     = 1'b1;
    if (ecf_gate_check_pkg::tables == 0)
      note("lane gate check off: no checker is bound to a pair table that names its lane");
    else
      note($sformatf("lane gate check on %0d pair tables", ecf_gate_check_pkg::tables));
  endtask

  // With the tile drained, every gate must have closed at the end of its drain
  function automatic void close_lane_gate_check();
    if (!ecf_gate_check_pkg::armed || ecf_gate_check_pkg::tables == 0)
      return;
    error_count += ecf_gate_check_pkg::errors;
    for (int index = 0; index < ecf_gate_check_pkg::tables; index++) begin
      if ($realtime - ecf_gate_check_pkg::last_edge[index] < 2.0 * period_ns)
        fail($sformatf("%s: lane clock still running with the tile drained",
                       ecf_gate_check_pkg::table_name[index]));
      else if (ecf_gate_check_pkg::after_read[index] != ecf_gate_check_pkg::drain_edges[index])
        fail($sformatf("%s: last lane clock edge %0d cycles after the last read, expected %0d",
                       ecf_gate_check_pkg::table_name[index], ecf_gate_check_pkg::after_read[index],
                       ecf_gate_check_pkg::drain_edges[index]));
      else
        ecf_gate_check_pkg::closures++;
    end
    note($sformatf("lane gate check: %0d table slices read, %0d gate closings", ecf_gate_check_pkg::slices,
                   ecf_gate_check_pkg::closures));
    if (ecf_gate_check_pkg::slices == 0 || ecf_gate_check_pkg::closures == 0)
      fail("lane gate check saw no slice read or no gate closed");
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    jet_t        jet;
    int unsigned jets = 40;
    int unsigned interval;

    latency_checks = 1'b1;
    arm_lane_gate_check();
    for (int index = 0; index < jets; index++) begin
      jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 150, 1023));
      queue_jet(jet, 16, 16, 0, 0);
    end
    wait_drained(jets * 200 + 2000);

    if (results_seen < 2) begin
      fail("fewer than two results, no interval measured");
      return;
    end
    interval = int'((last_result_cycle - first_result_cycle + results_seen - 2) / (results_seen - 1));
    $display("FIGURE jet_interval_cycles %0d", interval);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("mean interval %0d cycles exceeds %0d", interval, INTERVAL_LIMIT));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    jet_t            jet;
    int              sizes[$];
    int              rated[$];
    int              swap_index;
    int              held;
    longint unsigned at_cycle;

    latency_checks = 1'b1;

    // every size from an idle tile
    for (int size = 0; size <= 16; size++)
      sizes.push_back(size);
    for (int index = sizes.size() - 1; index > 0; index--) begin
      swap_index        = random_range(STREAM_JET, 0, index);
      held              = sizes[index];
      sizes[index]      = sizes[swap_index];
      sizes[swap_index] = held;
    end
    foreach (sizes[index]) begin
      wait_drained(2000);
      wait_cycles(random_range(STREAM_JET, 2, 40));
      jet = make_jet(STREAM_JET, sizes[index], SHAPE_REALISTIC, random_range(STREAM_JET, 100, 1023));
      queue_jet(jet, sizes[index], sizes[index], 0, 0);
    end
    wait_drained(2000);

    // headers at the rated spacing
    rated = '{16, 3, 16, 3, 16, 0, 16, 1, 16, 2, 3, 16, 16, 16, 3};
    foreach (sizes[index])
      rated.push_back(sizes[sizes.size() - 1 - index]);
    rated.push_back(16);
    rated.push_back(3);
    at_cycle = cycle + 20;
    foreach (rated[index]) begin
      jet = make_jet(STREAM_JET, rated[index], SHAPE_REALISTIC, random_range(STREAM_JET, 100, 1023));
      queue_jet(jet, rated[index], rated[index], 0, at_cycle);
      at_cycle += RATED_SPACING;
    end
    wait_drained(int'(at_cycle - cycle) + 2000);

    $display("FIGURE result_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Test: random traffic with stalls
  // ==========================================================================

  bit traffic_done = 1'b0;

  task automatic ready_pattern();
    while (!traffic_done) begin
      ready_percent = random_range(STREAM_PATTERN, 30, 95);
      repeat (random_range(STREAM_PATTERN, 200, 1200)) begin
        if (!traffic_done)
          @(posedge clk);
      end
      if (traffic_done)
        break;
      ready_hold = 1'b1;
      wait_cycles(random_range(STREAM_PATTERN, 1800, 3000));
      ready_hold = 1'b0;
    end
    ready_hold    = 1'b0;
    ready_percent = 100;
  endtask

  task automatic status_during_stalls();
    logic [31:0] data;
    int unsigned blocked_before;
    int unsigned cycles_before;
    int unsigned full_reads = 0;
    while (!traffic_done) begin
      reg_edge();
      if (ready_hold && blocked_edges > 300) begin
        blocked_before = blocked_edges;
        cycles_before  = cycle;
        reg_read(ADDR_STATUS, data);
        if (blocked_edges >= blocked_before + (cycle - cycles_before)) begin
          full_reads++;
          if (data !== 32'h0000_0110)
            fail($sformatf("STATUS %08h with the store full, expected 00000110", data));
        end
        while (ready_hold && !traffic_done)
          reg_edge();
      end else if (random_chance(STREAM_REGISTER, 3)) begin
        reg_read(ADDR_JET_COUNT, data);
        check_counter_window(ADDR_JET_COUNT, data);
        reg_read(ADDR_ERROR_COUNT, data);
        check_counter_window(ADDR_ERROR_COUNT, data);
      end
    end
    if (full_reads == 0)
      fail("no STATUS read found the store full");
  endtask

  // Jets whose E3 is the term of one triple, in the slice of every lane,
  // first and last triples included
  task automatic single_triples(int per_lane);
    jet_t        jet;
    logic [31:0] word;
    int          first;
    int          last;
    int          triple;
    int          d2;

    for (int lane = 0; lane < ecf_pkg::LANES; lane++) begin
      first = lane * ecf_pkg::SLICE;
      last  = (first + ecf_pkg::SLICE < ecf_pkg::TRIPLES) ? first + ecf_pkg::SLICE - 1 : ecf_pkg::TRIPLES - 1;
      for (int index = 0; index < per_lane; index++) begin
        triple = (index == 0) ? first : (index == 1) ? last : random_range(STREAM_JET, first, last);
        do begin
          jet  = triple_jet(STREAM_JET, triple);
          word = result_word(jet, jet_sums(jet), DEFAULT_LIMITS);
          d2   = int'($signed(word[23:14]));
        end while (word[1] || d2 <= -512 || d2 >= 511);
        queue_jet(jet, jet.count, jet.count, random_range(STREAM_JET, 0, 40), 0);
      end
    end
    wait_drained(ecf_pkg::LANES * per_lane * 200 + 2000);
  endtask

  task automatic test_random();
    jet_t jet;
    int   size;
    int   kind;
    int   jets = 64;

    idle_noise = 1'b1;
    arm_lane_gate_check();
    for (int index = 0; index < jets; index++) begin
      size = random_chance(STREAM_JET, 50) ? 16 : random_range(STREAM_JET, 0, 15);
      jet  = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 20, 1023));
      kind = random_range(STREAM_JET, 0, 99);
      if (index == jets - 1)
        kind = 99;
      if (kind < 4)
        queue_jet(jet, random_range(STREAM_JET, 17, 31), random_range(STREAM_JET, 16, 19),
                  random_range(STREAM_JET, 0, 20), 0, 20, 4);
      else if (kind < 8)
        begin
        size = random_range(STREAM_JET, 1, 16);
        queue_jet(jet, size, random_range(STREAM_JET, 0, size - 1), random_range(STREAM_JET, 0, 20), 0, 20, 4);
      end
      else if (kind < 11) begin
        queue_stray(random_range(STREAM_JET, 0, 8));
        queue_jet(jet, size, size, 0, 0, 20, 4);
      end else
        queue_jet(jet, size, size, random_chance(STREAM_JET, 20) ? random_range(STREAM_JET, 1, 60) : 0, 0, 20, 4);
    end

    fork
      ready_pattern();
      status_during_stalls();
    join_none
    while (beat_queue.size() != 0)
      @(posedge clk);
    traffic_done = 1'b1;
    wait_drained(30000);
    if (!ready_fell)
      fail("jet_in_ready never fell");
    single_triples(12);
    check_idle_registers();
  endtask

  // ==========================================================================
  // Test: malformed sequences
  // ==========================================================================

  task automatic test_malformed();
    jet_t jet;

    latency_checks = 1'b1;

    // constituents where a header is due
    queue_stray(0);
    queue_stray(3);

    // fewer than three constituents, then one of three
    for (int size = 0; size <= 3; size++) begin
      jet = make_jet(STREAM_JET, size, SHAPE_REALISTIC, 900);
      queue_jet(jet, size, size, 5, 0);
    end
    for (int index = 0; index < 4; index++) begin
      jet = make_jet(STREAM_JET, 0, SHAPE_REALISTIC, 900);
      queue_jet(jet, 0, 0, 0, 0);
    end

    // count above 16
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 800);
    queue_jet(jet, 17, 17, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_UNIFORM, 1023);
    queue_jet(jet, 20, 20, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 600);
    queue_jet(jet, 31, 16, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 600);
    queue_jet(jet, 25, 7, 3, 0);

    // headers where a constituent is due
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1000);
    queue_jet(jet, 10, 4, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1000);
    queue_jet(jet, 16, 15, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1000);
    queue_jet(jet, 3, 0, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1000);
    queue_jet(jet, 5, 2, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 1000);
    queue_jet(jet, 16, 16, 3, 0);

    // zero E2 or E3, saturated distances, phi wrap
    jet = make_jet(STREAM_JET, 16, SHAPE_COLLINEAR, 1000);
    queue_jet(jet, 9, 9, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_TWO_HARD, 1023);
    queue_jet(jet, 12, 12, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_NEEDLE, 1023);
    queue_jet(jet, 3, 3, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_NEEDLE, 1023);
    queue_jet(jet, 7, 7, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_EXTREME, 1023);
    queue_jet(jet, 16, 16, 3, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_WIDE, 1023);
    queue_jet(jet, 16, 16, 3, 0);
    jet.phi[0] = 8'd250;
    jet.phi[1] = 8'd4;
    jet.phi[2] = 8'd128;
    jet.eta[0] = 8'h80;
    jet.eta[1] = 8'h7F;
    queue_jet(jet, 6, 6, 3, 0);

    // a stray between jets, then more malformed jets with gaps
    queue_stray(2);
    for (int index = 0; index < 12; index++) begin
      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 10, 1023));
      case (index % 4)
        0: queue_jet(jet, random_range(STREAM_JET, 17, 31), random_range(STREAM_JET, 16, 18), 40, 0, 30, 3);
        1: queue_jet(jet, random_range(STREAM_JET, 2, 16), 1, 40, 0, 30, 3);
        2: queue_jet(jet, random_range(STREAM_JET, 0, 2), 0, 40, 0);
        default: begin
          queue_jet(jet, 16, 16, 40, 0, 30, 3);
          queue_stray(0);
        end
      endcase
      if (index % 4 == 2)
        queue_jet(jet, 2, 2, 0, 0);
    end
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 700);
    queue_jet(jet, 16, 16, 10, 0);

    wait_drained(20000);
    check_idle_registers();

    // stray beats up to the saturation of ERROR_COUNT[31:16] and beyond
    for (int index = counts.strays; index < 65540; index++)
      queue_beat({1'b0, 31'(random_next(STREAM_BEAT))}, 0, 0);
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 700);
    queue_jet(jet, 20, 16, 10, 0);
    wait_drained(80000);
    check_idle_registers();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic sweep_reads(string label);
    logic [31:0] data;
    for (int address = 0; address < 256; address++) begin
      reg_read(8'(address), data);
      if (data !== register_image[address])
        fail($sformatf("%s: read of %02h gave %08h, expected %08h", label, address, data, register_image[address]));
    end
  endtask

  task automatic traffic_accesses(int accesses);
    logic [31:0] data;
    logic [7:0]  address;
    int          choice;
    for (int index = 0; index < accesses; index++) begin
      choice = random_range(STREAM_REGISTER, 0, 9);
      case (choice)
        0, 1: begin
          address = 8'(random_range(STREAM_REGISTER, ADDR_JET_COUNT, ADDR_ERROR_COUNT));
          reg_read(address, data);
          check_counter_window(address, data);
        end
        2: begin
          reg_read(ADDR_STATUS, data);
          check_status_shape(data);
        end
        3: begin
          reg_read(ADDR_ID, data);
          check_read(ADDR_ID, data, ID_BASE);
        end
        4, 5, 6: begin
          address = random_chance(STREAM_REGISTER, 50) ? 8'(ADDR_D2_THR0 + random_range(STREAM_REGISTER, 0, 3))
                                                  : 8'(ADDR_BIN_EDGE0 + random_range(STREAM_REGISTER, 0, 2));
          data = 32'(random_next(STREAM_REGISTER));
          if (address >= ADDR_D2_THR0)
            data[9:0] = 10'(random_range(STREAM_REGISTER, -60, 60));
          else
            data[13:0] = 14'(random_range(STREAM_REGISTER, 0, 3000));
          reg_write_word(address, data);
          image_write(address, data);
        end
        default: begin
          address = 8'(random_range(STREAM_REGISTER, ADDR_BIN_EDGE0, ADDR_D2_THR0 + 3));
          reg_read(address, data);
          check_read(address, data, register_image[address]);
        end
      endcase
      if (random_chance(STREAM_REGISTER, 40))
        reg_wait(random_range(STREAM_REGISTER, 1, 12));
    end
  endtask

  // With the results held back, four wait in the result queue, one jet waits
  // in the pair unit's register file and the rest wait in the store
  task automatic status_with_results_held();
    jet_t        jet;
    logic [31:0] data;
    int          held[5] = '{1, 4, 5, 6, 9};
    int          size;

    latency_checks = 1'b0;
    foreach (held[index]) begin
      ready_hold = 1'b1;
      for (int count = 0; count < held[index]; count++) begin
        size = random_range(STREAM_JET, 0, 16);
        jet  = make_jet(STREAM_JET, size, random_shape(STREAM_JET), random_range(STREAM_JET, 20, 1023));
        queue_jet(jet, size, size, 0, 0);
      end
      wait_cycles(((held[index] < 5) ? held[index] : 5) * 100 + 400);
      reg_read(ADDR_STATUS, data);
      check_read(ADDR_STATUS, data, {23'd0, 1'b1, 3'd0, 5'((held[index] > 5) ? held[index] - 5 : 0)});
      ready_hold = 1'b0;
      wait_drained(3000);
      reg_read(ADDR_STATUS, data);
      check_read(ADDR_STATUS, data, 32'd0);
    end
    latency_checks = 1'b1;
  endtask

  task automatic released_accesses();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  address;
    for (int index = 0; index < 14; index++) begin
      address = 8'((index % 2 == 0) ? ADDR_BIN_EDGE0 + index % 3 : ADDR_D2_THR0 + index % 4);
      value   = 32'(random_next(STREAM_REGISTER));
      reg_released(1'b1, address, value, data);
      image_write(address, value);
      reg_released(1'b0, address, '0, data);
      check_read(address, data, register_image[address]);
    end
    reg_released(1'b0, ADDR_ID, '0, data);
    check_read(ADDR_ID, data, ID_BASE);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    jet_t        jet;
    int          mapped[$];

    latency_checks = 1'b1;
    image_reset();

    // reset values, then every address written and read
    sweep_reads("reset value");
    for (int address = 0; address < 256; address++) begin
      data = 32'(random_next(STREAM_REGISTER));
      reg_write_word(8'(address), data);
      image_write(8'(address), data);
      if (address % 5 == 0)
        reg_wait(address % 3);
    end
    sweep_reads("after writes");

    // all ones and all zeros, accesses back to back
    mapped = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 32, 47, 48, 255};
    foreach (mapped[index]) begin
      reg_write_word(8'(mapped[index]), 32'hFFFF_FFFF);
      image_write(8'(mapped[index]), 32'hFFFF_FFFF);
      reg_read(8'(mapped[index]), data);
      check_read(8'(mapped[index]), data, register_image[mapped[index]]);
    end
    foreach (mapped[index]) begin
      reg_write_word(8'(mapped[index]), 32'h0000_0000);
      image_write(8'(mapped[index]), 32'h0000_0000);
    end
    foreach (mapped[index]) begin
      reg_read(8'(mapped[index]), data);
      check_read(8'(mapped[index]), data, register_image[mapped[index]]);
    end

    // requests released early, at the rated clocks and with the core clock
    // slowed, so that the core performs them after the fields have changed
    released_accesses();
    wait_cycles(10);
    set_core_period(6.25);
    reg_wait(4);
    released_accesses();
    sweep_reads("slow core clock");
    set_core_period(period_ns);
    reg_wait(4);
    status_with_results_held();

    // defaults back, then accesses while jets flow
    for (int index = 0; index < 3; index++) begin
      reg_write_word(8'(ADDR_BIN_EDGE0 + index), DEFAULT_LIMITS.bin_edge[index]);
      image_write(8'(ADDR_BIN_EDGE0 + index), DEFAULT_LIMITS.bin_edge[index]);
    end
    for (int index = 0; index < 4; index++) begin
      reg_write_word(8'(ADDR_D2_THR0 + index), 32'd16);
      image_write(8'(ADDR_D2_THR0 + index), 32'd16);
    end
    check_idle_registers();

    for (int index = 0; index < 30; index++) begin
      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 20, 1023));
      if (index % 7 == 3)
        queue_jet(jet, 19, 19, random_range(STREAM_JET, 40, 160), 0);
      else
        queue_jet(jet, random_range(STREAM_JET, 0, 16), 16, random_range(STREAM_JET, 40, 160), 0);
    end
    jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, 600);
    queue_jet(jet, 16, 16, 50, 0);
    while (beat_queue.size() != 0 || expected_queue.size() != 0)
      traffic_accesses(1);
    wait_drained(5000);
    check_idle_registers();
    reg_read(ADDR_ID, data);
    check_read(ADDR_ID, data, ID_BASE);
  endtask

  // ==========================================================================
  // Test: thresholds and bin edges under traffic
  // ==========================================================================

  // Thresholds equal to a jet's d2 and bin edges equal to its pT sum, with the
  // other bins set the opposite way
  task automatic boundary_jets();
    jet_t        jet;
    sums_t       sums;
    logic [31:0] word;
    logic [31:0] edge_value;
    int          d2;
    int          count;
    int          bin;
    bit          pass;

    for (int index = 0; index < 8; index++) begin
      do begin
        count = random_range(STREAM_JET, 3, 16);
        jet   = make_jet(STREAM_JET, count, SHAPE_REALISTIC, random_range(STREAM_JET, 60, 1023));
        sums  = jet_sums(jet);
        word  = result_word(jet, sums, DEFAULT_LIMITS);
        d2    = int'($signed(word[23:14]));
      end while (word[1] || d2 >= 510);

      bin        = (index % 2 == 1) ? 3 : 0;
      pass       = (index / 2) % 2 == 1;
      edge_value = (bin == 3) ? sums.pt_sum : sums.pt_sum + 1;
      for (int edge_index = 0; edge_index < 3; edge_index++)
        reg_write_word(8'(ADDR_BIN_EDGE0 + edge_index), edge_value);
      for (int threshold_bin = 0; threshold_bin < 4; threshold_bin++)
        reg_write_word(8'(ADDR_D2_THR0 + threshold_bin), 32'(((threshold_bin == bin) == pass) ? d2 + 1 : d2));
      wait_cycles(20);
      queue_jet(jet, count, count, 0, 0);
      wait_drained(1000);
    end
  endtask

  task automatic test_thresholds();
    jet_t        jet;
    logic [31:0] data;
    logic [7:0]  address;
    int          scales[5] = '{20, 60, 140, 400, 1023};
    int          writes = 0;

    latency_checks = 1'b1;
    image_reset();
    for (int index = 0; index < 90; index++) begin
      jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, scales[random_range(STREAM_JET, 0, 4)]);
      queue_jet(jet, random_chance(STREAM_JET, 75) ? 16 : random_range(STREAM_JET, 3, 15), 16,
                random_range(STREAM_JET, 30, 120), 0);
    end

    while (beat_queue.size() != 0 || expected_queue.size() != 0) begin
      address = 8'(random_chance(STREAM_REGISTER, 65) ? ADDR_D2_THR0 + random_range(STREAM_REGISTER, 0, 3)
                                                 : ADDR_BIN_EDGE0 + random_range(STREAM_REGISTER, 0, 2));
      data = 32'(random_next(STREAM_REGISTER));

      // Thresholds mostly swing between the extremes, so that old and new values give different results
      if (address >= ADDR_D2_THR0) begin
        case (random_range(STREAM_REGISTER, 0, 4))
          0, 1:    data[9:0] = register_image[address][9] ? 10'h1FF : 10'h200;
          2:       data[9:0] = 10'h200;
          default: data[9:0] = 10'(random_range(STREAM_REGISTER, -80, 80));
        endcase
      end else begin
        case (random_range(STREAM_REGISTER, 0, 3))
          0:       data[13:0] = 14'd0;
          1:       data[13:0] = 14'h3FFF;
          default: data[13:0] = 14'(random_range(STREAM_REGISTER, 0, 5000));
        endcase
      end
      reg_write_word(address, data);
      image_write(address, data);
      writes++;
      if (writes % 6 == 0) begin
        reg_read(address, data);
        check_read(address, data, register_image[address]);
      end
      if (random_chance(STREAM_REGISTER, 30))
        reg_wait(random_range(STREAM_REGISTER, 1, 6));
    end
    wait_drained(5000);
    note($sformatf("%0d writes, %0d results matched only after a recent write", writes, ambiguous_results));
    boundary_jets();
    if (ambiguous_results == 0)
      fail("no write met a jet in the ratio unit");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic access_after_core_reset();
    logic [31:0] data;
    @(negedge rst_n);
    @(posedge rst_n);
    reg_edge();
    reg_read(ADDR_JET_COUNT, data);
    check_ack_after_reset("core", core_rise_time);
    if (data > ack_counts.jets)
      fail($sformatf("JET_COUNT %08h read first after the core reset, at most %0d jets since", data,
                     ack_counts.jets));
    reg_write_word(ADDR_D2_THR0 + 1, 32'd40);
    reg_read(ADDR_D2_THR0 + 1, data);
    check_read(ADDR_D2_THR0 + 1, data, 32'd40);
    reg_read(ADDR_BIN_EDGE0, data);
    check_read(ADDR_BIN_EDGE0, data, 32'd200);
  endtask

  task automatic queue_after_reset(int jets);
    jet_t jet;
    flush_beats = 1'b1;
    while (flush_beats)
      @(posedge clk);
    for (int index = 0; index < jets; index++) begin
      jet = make_jet(STREAM_JET, 16, SHAPE_REALISTIC, random_range(STREAM_JET, 100, 1023));
      queue_jet(jet, random_range(STREAM_JET, 0, 16), 16, (index == 0) ? 0 : random_range(STREAM_JET, 0, 30), 0);
    end
  endtask

  int phase_outcomes[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  function automatic void tally_phase(int kind, realtime acknowledged);
    if (acknowledged < core_fall_time)
      phase_outcomes[kind][0]++;
    else if (acknowledged > core_rise_time)
      phase_outcomes[kind][2]++;
    else
      phase_outcomes[kind][1]++;
  endfunction

  task automatic sweep_write_phase(int step);
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    realtime     delay;
    realtime     write_ack_time;
    int          low_cycles;

    value      = 32'(1000 + step * 37);
    delay      = 2.9 * real'(step) + 0.31;
    low_cycles = 64 + (step * 5) % 29;
    reg_edge();
    fork
      reg_access(1'b1, ADDR_BIN_EDGE0 + 1, value, data, acked);
      begin
        #(delay);
        fork
          core_reset_pulse(low_cycles);
          begin
            @(negedge rst_n);
            queue_after_reset(1);
          end
        join
      end
    join
    write_ack_time = ack_time;
    tally_phase(0, write_ack_time);
    wait_cycles(8);
    reg_edge();
    reg_read(ADDR_BIN_EDGE0 + 1, data);
    if (write_ack_time < core_fall_time && data !== 32'd400)
      fail($sformatf("phase %0d: write acknowledged before the reset survived it (%08h)", step, data));
    else if (write_ack_time > core_rise_time && data !== value)
      fail($sformatf("phase %0d: write acknowledged after the reset reads %08h, expected %08h", step, data, value));
    else if (data !== 32'd400 && data !== value)
      fail($sformatf("phase %0d: write across the reset reads %08h, expected %08h or 00000190", step, data, value));
  endtask

  task automatic sweep_read_phase(int step);
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    realtime     delay;
    int          low_cycles;

    value      = 32'(3000 + step * 53);
    delay      = 2.9 * real'(step) + 0.77;
    low_cycles = 64 + (step * 7) % 31;
    reg_write_word(ADDR_BIN_EDGE0 + 2, value);
    reg_edge();
    fork
      reg_access(1'b0, ADDR_BIN_EDGE0 + 2, '0, data, acked);
      begin
        #(delay);
        core_reset_pulse(low_cycles);
      end
    join
    tally_phase(1, ack_time);
    if (ack_time < core_fall_time && data !== value)
      fail($sformatf("phase %0d: read finished before the reset gave %08h, expected %08h", step, data, value));
    else if (ack_time > core_rise_time && data !== 32'd800)
      fail($sformatf("phase %0d: read after the reset gave %08h, expected 00000320", step, data));
    else if (data !== value && data !== 32'd800)
      fail($sformatf("phase %0d: read across the reset gave %08h, expected %08h or 00000320", step, data, value));
    wait_cycles(8);
  endtask

  task automatic test_core_reset();
    jet_t jet;

    latency_checks = 1'b1;

    // mid-traffic, results flowing
    for (int index = 0; index < 30; index++) begin
      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 50, 1023));
      queue_jet(jet, random_range(STREAM_JET, 0, 16), 16, random_range(STREAM_JET, 0, 20), 0);
    end
    wait_cycles(1200);
    if (expected_queue.size() == 0)
      fail("no jet in flight when the core reset was applied");
    fork
      core_reset_pulse(50);
      begin
        wait_cycles(10);
        queue_after_reset(4);
      end
      access_after_core_reset();
    join
    wait_drained(3000);

    // mid-traffic, results stalled and the store full
    ready_hold = 1'b1;
    for (int index = 0; index < 26; index++) begin
      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 50, 1023));
      queue_jet(jet, 16, 16, 0, 0);
    end
    while (blocked_edges <= 200)
      @(posedge clk);
    fork
      core_reset_pulse(40);
      begin
        wait_cycles(5);
        queue_after_reset(3);
      end
    join
    wait_cycles(30);
    ready_hold = 1'b0;
    wait_drained(3000);

    // resets across register accesses at many phases
    for (int step = 0; step < 28; step++) begin
      sweep_write_phase(step);
      sweep_read_phase(step);
    end
    note($sformatf("writes acknowledged before, during and after the reset: %0d, %0d, %0d",
                   phase_outcomes[0][0], phase_outcomes[0][1], phase_outcomes[0][2]));
    note($sformatf("reads acknowledged before, during and after the reset: %0d, %0d, %0d",
                   phase_outcomes[1][0], phase_outcomes[1][1], phase_outcomes[1][2]));
    wait_drained(3000);
    check_idle_registers();
  endtask

  // ==========================================================================
  // Test: register-port reset
  // ==========================================================================

  task automatic test_reg_reset();
    jet_t        jet;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] current = 32'd200;
    bit          acked;
    bit          write;
    realtime     delay;
    int          dropped = 0;

    latency_checks = 1'b1;
    for (int index = 0; index < 70; index++) begin
      jet = make_jet(STREAM_JET, 16, random_shape(STREAM_JET), random_range(STREAM_JET, 50, 1023));
      queue_jet(jet, random_range(STREAM_JET, 0, 16), 16, random_range(STREAM_JET, 60, 150), 0);
    end

    // alone, with no request
    reg_wait(20);
    register_reset_pulse(5);
    reg_edge();
    reg_read(ADDR_ID, data);
    check_read(ADDR_ID, data, ID_BASE);
    check_ack_after_reset("register-port", reg_rise_time);

    // across requests at many phases
    for (int step = 0; step < 24; step++) begin
      write = step % 2 == 0;
      value = 32'(2000 + step * 41);
      delay = 3.3 * real'(step) + 0.37;
      reg_edge();
      fork
        reg_access(write, write ? ADDR_BIN_EDGE0 : ADDR_ID, value, data, acked);
        begin
          #(delay);
          register_reset_pulse(3 + step % 4);
        end
      join
      dropped += !acked;
      if (acked) begin
        if (write)
          current = value;
        else
          check_read(ADDR_ID, data, ID_BASE);
      end
      reg_edge();
      reg_read(ADDR_BIN_EDGE0, first);
      if (first !== current && !(write && first === value))
        fail($sformatf("phase %0d: BIN_EDGE0 reads %08h after the reset, expected %08h%s", step, first, current,
                       write ? $sformatf(" or %08h", value) : ""));
      resolve_dropped(write && first === value);
      reg_wait(12);
      reg_read(ADDR_BIN_EDGE0, data);
      check_read(ADDR_BIN_EDGE0, data, first);
      current = first;
      reg_read(ADDR_ID, data);
      check_read(ADDR_ID, data, ID_BASE);
      reg_read(ADDR_JET_COUNT, data);
      check_counter_window(ADDR_JET_COUNT, data);
    end
    note($sformatf("%0d of 24 requests dropped by the reset", dropped));
    wait_drained(8000);
    check_idle_registers();
  endtask

  // ==========================================================================
  // Test: reset entry edges
  // ==========================================================================

  // The synchronizers of the RTL have no metastability, so each domain
  // enters reset exactly at the second edge of its clock after its pin falls
  localparam int RESET_ENTRY_EDGE = 2;

  string           follow_name         = "";

  bit              entry_checks        = 1'b0;
  int              core_entry_edges    = 0;
  int unsigned     core_entry_resets   = 0;
  int unsigned     core_entry_met      = 0;
  int unsigned     core_entry_leaks    = 0;
  int unsigned     core_entry_beats    = 0;
  int unsigned     core_entry_results  = 0;
  bit              core_entry_setup    = 1'b0;
  bit              core_entry_leaked   = 1'b0;

  always @(posedge clk) begin : core_entry_monitor
    bit    leaked;
    string kind;
    core_entry_edges = rst_n ? 0 : core_entry_edges + 1;
    if (entry_checks && !rst_n) begin
      if (core_entry_edges == 1) begin
        core_entry_resets++;
        core_entry_setup  = 1'b1;
        core_entry_leaked = 1'b0;
      end

      // a result waiting and a header offered up to the entry edge
      if (core_entry_edges <= RESET_ENTRY_EDGE)
        core_entry_setup &= result_valid === 1'b1 && result_ready === 1'b0 && jet_in_valid && jet_in_data[31] &&
                            jet_in_ready === 1'b1;
      else if (core_entry_edges == RESET_ENTRY_EDGE + 1 && core_entry_setup && result_ready === 1'b1 &&
               jet_in_valid && jet_in_data[31])
        core_entry_met++;

      // nothing transferred after it
      if (core_entry_edges > RESET_ENTRY_EDGE) begin
        leaked = 1'b0;
        if (jet_in_valid && jet_in_ready === 1'b1) begin
          leaked = 1'b1;
          core_entry_beats++;
          kind = jet_in_data[31] ? "header" : "constituent";
          fail($sformatf("%s %08h transferred at clk edge %0d after rst_n fell", kind, jet_in_data,
                         core_entry_edges));
        end else if (jet_in_ready !== 1'b0) begin
          fail($sformatf("jet_in_ready %b at clk edge %0d after rst_n fell", jet_in_ready, core_entry_edges));
        end
        if (result_valid === 1'b1 && result_ready === 1'b1) begin
          leaked = 1'b1;
          core_entry_results++;
          fail($sformatf("result %s transferred at clk edge %0d after rst_n fell", describe_result(result_data),
                         core_entry_edges));
        end else if (result_valid !== 1'b0) begin
          fail($sformatf("result_valid %b at clk edge %0d after rst_n fell", result_valid, core_entry_edges));
        end
        if (leaked && !core_entry_leaked) begin
          core_entry_leaks++;
          core_entry_leaked = 1'b1;
        end
      end
    end
  end

  logic [31:0]     rdata_earlier       = '0;
  bit              entry_reading       = 1'b0;
  logic [7:0]      entry_address       = '0;
  logic [31:0]     entry_data          = '0;
  longint unsigned entry_issue_edge    = 0;
  int unsigned     entry_acks          = 0;
  longint unsigned entry_ack_edge      = 0;
  logic [31:0]     entry_ack_data      = '0;
  int unsigned     rdata_leaks         = 0;

  // Values seen at an edge were set at the edge before, so reg_ack high
  // here is the reg_ack cycle that the last reg_rdata change started
  always @(posedge reg_clk) begin : rdata_entry_monitor
    longint unsigned change_edge;
    string           place;
    change_edge = reg_edge_number() - 1;
    if (entry_checks) begin
      if (reg_ack === 1'b1) begin
        entry_acks++;
        entry_ack_edge = change_edge;
        entry_ack_data = reg_rdata;
      end else if (reg_rdata !== rdata_earlier && reg_rdata !== '0) begin
        rdata_leaks++;
        place = "";
        if (entry_reading)
          place = $sformatf(", at the edge that starts cycle %0d of the read of %02h",
                            int'(change_edge - entry_issue_edge), entry_address);
        if (entry_reading && reg_rdata === entry_data)
          place = {place, ", which are its data"};
        fail($sformatf("reg_rdata changed from %08h to %08h with reg_ack low%s", rdata_earlier, reg_rdata, place));
      end
    end
    rdata_earlier = reg_rdata;
  end

  // Number of the latest reg_clk edge at or before a time
  function automatic longint unsigned reg_edge_at(realtime moment);
    return longint'($floor((moment - reg_phase_ns) / 10.0 + 0.001));
  endfunction

  // A result waits with result_ready low and the source offers headers
  // from a cycle or more before rst_n falls. result_ready rises in the
  // cycle after the entry edge.
  task automatic core_entry_round(int round);
    jet_t   jet;
    shape_t shape;
    int     count;
    int     scale;
    int     waited = 0;

    ready_hold = 1'b1;
    count      = random_range(STREAM_JET, 3, 16);
    shape      = random_shape(STREAM_JET);
    scale      = random_range(STREAM_JET, 50, 1023);
    jet        = make_jet(STREAM_JET, count, shape, scale);
    queue_jet(jet, count, count, 0, 0);
    while (result_valid !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(random_range(STREAM_JET, 1, 8));

    for (int index = 0; index < 8; index++)
      queue_jet(make_jet(STREAM_JET, 0, SHAPE_REALISTIC, 500), 0, 0, 0, 0);
    wait_cycles(1 + round % 3);
    fork
      core_reset_pulse(4 + round % 9);
      begin
        @(negedge rst_n);
        repeat (RESET_ENTRY_EDGE - 1) @(posedge clk);
        @(negedge clk);
        ready_hold = 1'b0;
      end
    join
    wait_drained(3000);
  endtask

  task automatic test_core_reset_edge();
    int rounds = 30;

    latency_checks = 1'b1;
    entry_checks   = 1'b1;
    for (int round = 0; round < rounds; round++)
      core_entry_round(round);

    note($sformatf("%0d core resets, %0d with a result waiting and a header offered into edge %0d",
                   core_entry_resets, core_entry_met, RESET_ENTRY_EDGE + 1));
    note($sformatf("%0d core resets with a transfer in reset: %0d beats, %0d results", core_entry_leaks,
                   core_entry_beats, core_entry_results));
    if (core_entry_resets != rounds || core_entry_met != rounds)
      fail($sformatf("only %0d of %0d core resets had a result waiting and a header offered at edge %0d",
                     core_entry_met, rounds, RESET_ENTRY_EDGE + 1));
    if (core_entry_leaks != 0)
      fail($sformatf("%0d of %0d core resets transferred a beat or a result in reset", core_entry_leaks,
                     core_entry_resets));
    check_idle_registers();
  endtask

  int unsigned entry_outcomes[3] = '{0, 0, 0};

  // A read of a value other than ID, just after a read of ID, with
  // reg_rst_n falling a given time after the read is issued. The ID read
  // gives the cycle in which reg_ack is due.
  task automatic register_entry_read(int step, realtime delay, logic [31:0] identity);
    logic [31:0]     data;
    logic [31:0]     value;
    bit              acked;
    realtime         fall_time;
    longint unsigned issue_edge;
    longint unsigned due_edge;
    longint unsigned entry_edge;
    int              ack_cycle;

    value = 32'(600 + 37 * step);
    reg_write_word(ADDR_BIN_EDGE0 + 2, value);
    reg_wait(3);
    issue_edge = reg_edge_number();
    reg_read(ADDR_ID, data);
    check_read(ADDR_ID, data, identity);
    ack_cycle = int'(reg_edge_at(ack_time) - 1 - issue_edge);

    reg_wait(3);
    issue_edge       = reg_edge_number();
    due_edge         = issue_edge + ack_cycle;
    entry_address    = ADDR_BIN_EDGE0 + 2;
    entry_data       = value;
    entry_issue_edge = issue_edge;
    entry_acks       = 0;
    entry_reading    = 1'b1;
    fork
      reg_access(1'b0, ADDR_BIN_EDGE0 + 2, '0, data, acked);
      begin
        #(delay);
        fall_time = $realtime;
        register_reset_pulse(3 + step % 3);
      end
    join
    reg_wait(2);
    entry_reading = 1'b0;
    entry_edge    = reg_edge_at(fall_time) + RESET_ENTRY_EDGE;

    // acknowledged before the entry edge, withheld at it, or dropped earlier
    if (entry_acks > 1) begin
      fail($sformatf("step %0d: read of %02h acknowledged %0d times", step, ADDR_BIN_EDGE0 + 2, entry_acks));
    end else if (entry_acks == 1) begin
      entry_outcomes[0]++;
      if (entry_ack_edge != due_edge || entry_edge <= due_edge)
        fail($sformatf("step %0d: reg_ack in cycle %0d, expected in cycle %0d with the reset entered in cycle %0d",
                       step, int'(entry_ack_edge - issue_edge), ack_cycle, int'(entry_edge - issue_edge)));
      if (entry_ack_data !== value)
        fail($sformatf("step %0d: read of %02h acknowledged with %08h, expected %08h", step, ADDR_BIN_EDGE0 + 2,
                       entry_ack_data, value));
    end else if (entry_edge == due_edge) begin
      entry_outcomes[1]++;
    end else if (entry_edge < due_edge) begin
      entry_outcomes[2]++;
    end else begin
      fail($sformatf("step %0d: no reg_ack in cycle %0d, though the reset entered only in cycle %0d", step,
                     ack_cycle, int'(entry_edge - issue_edge)));
    end

    // register kept
    reg_wait(8);
    reg_read(ADDR_BIN_EDGE0 + 2, data);
    check_read(ADDR_BIN_EDGE0 + 2, data, value);
  endtask

  // The fall sweeps from cycle 0 to cycle 5 of the read, never on a reg_clk
  // edge. ID differs between the revisions, so its first read is kept.
  task automatic test_reg_reset_edge();
    logic [31:0] identity;
    int          reads = 36;
    int          leaks_before;
    int          leaked_reads = 0;

    entry_checks = 1'b1;
    reg_read(ADDR_ID, identity);
    if (identity[31:8] !== 24'hECF000)
      fail($sformatf("ID reads %08h", identity));
    for (int step = 0; step < reads; step++) begin
      leaks_before = rdata_leaks;
      register_entry_read(step, 2.3 + 1.6 * real'(step), identity);
      leaked_reads += rdata_leaks != leaks_before;
    end

    note($sformatf("%0d reads: %0d acknowledged, %0d withheld at the reset entry edge, %0d dropped before it",
                   reads, entry_outcomes[0], entry_outcomes[1], entry_outcomes[2]));
    note($sformatf("%0d reads with reg_rdata changed while reg_ack was low", leaked_reads));
    if (entry_outcomes[1] == 0)
      fail("no read met the reset entry edge with its reg_ack due");
    if (leaked_reads != 0)
      fail($sformatf("%0d of %0d reads changed reg_rdata to other than 0 with reg_ack low", leaked_reads, reads));
    check_idle_registers();
  endtask

  // ==========================================================================
  // Test: model vectors
  // ==========================================================================

  logic [31:0] model_beats   [0:65535];
  logic [31:0] model_results [0:65535];

  task automatic test_model();
    int unsigned beats;
    int unsigned results;

    for (int index = 0; index < 65536; index++) begin
      model_beats[index]   = 32'hFFFF_FFFF;
      model_results[index] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/model_beats.hex", model_beats);
    $readmemh("tests/cases/model_results.hex", model_results);
    beats   = model_beats[0];
    results = model_results[0];
    if (beats == 0 || beats > 65535 || results == 0 || results > 65535) begin
      fail($sformatf("model vectors missing or empty (%0d beats, %0d results)", beats, results));
      return;
    end
    note($sformatf("model vectors: %0d beats, %0d results", beats, results));

    for (int index = 1; index <= beats; index++)
      queue_beat(model_beats[index], 0, 0);
    wait_drained(int'(results) * 200 + 4000);

    if (result_log.size() != results)
      fail($sformatf("%0d results, the model expects %0d", result_log.size(), results));
    foreach (result_log[index])
      if (index < results && result_log[index] !== model_results[index + 1])
        fail($sformatf("result %0d is %s, the model gives %s", index, describe_result(result_log[index]),
                       describe_result(model_results[index + 1])));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_test();
    ready_hold    = 1'b0;
    ready_percent = 100;
    wait_drained(30000);

    // A run may add a reset entry test after its own (+then=NAME), so that
    // the tests fit the sign-off's twelve runs of the bench
    if (follow_name == "" && $value$plusargs("then=%s", follow_name)) begin
      case (follow_name)
        "core_reset_edge": test_core_reset_edge();
        "reg_reset_edge":  test_reg_reset_edge();
        default:           fail($sformatf("unknown test %s", follow_name));
      endcase
      entry_checks  = 1'b0;
      ready_hold    = 1'b0;
      ready_percent = 100;
      wait_drained(30000);
    end
    wait_cycles(300);
    note($sformatf("%0d jets, %0d results, longest latency %0d cycles", counts.jets, results_seen, latency_max));
    close_lane_gate_check();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin : main
    read_options();
    case (test_name)
      "workload":   watchdog_us = 15.0;
      "latency":    watchdog_us = 30.0;
      "random":     watchdog_us = 60.0;
      "regs":       watchdog_us = 120.0;
      "core_reset": watchdog_us = 80.0;
      "malformed":  watchdog_us = 120.0;
      "reg_reset":  watchdog_us = 60.0;
      "model":      watchdog_us = 200.0;
      default:      watchdog_us = 40.0;
    endcase
    fork
      drive_core_clock();
      drive_register_clock();
      watchdog();
    join_none

    // The reset entry tests are selected apart from the tables above, which
    // the revision patches rewrite, and run under the default watchdog
    if (test_name == "core_reset_edge" || test_name == "reg_reset_edge") begin
      release_resets();
      if (test_name == "core_reset_edge")
        test_core_reset_edge();
      else
        test_reg_reset_edge();
      finish_test();
    end

    release_resets();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "random":     test_random();
      "malformed":  test_malformed();
      "regs":       test_regs();
      "thresholds": test_thresholds();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "model":      test_model();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
