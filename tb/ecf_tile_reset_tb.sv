// ============================================================================
// ecf_tile_reset_tb.sv  Four-state check of the outputs after each reset
// ============================================================================

module ecf_tile_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  localparam real CLK_HIGH_NS   = 0.472;
  localparam real CLK_LOW_NS    = 0.471;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES = 30;

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b1;
  logic         reg_clk      = 1'b0;
  logic         reg_rst_n    = 1'b1;
  logic         jet_in_valid = 1'b0;
  logic [31:0]  jet_in_data  = '0;
  logic         jet_in_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         result_ready = 1'b0;
  logic [319:0] pass_in      = 'x;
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
  // Clocks
  // ==========================================================================

  // Both clocks run from time 0 while every register is still unknown. The
  // register clock starts at a phase that follows the seed.
  real reg_phase_ns;

  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    reg_phase_ns = 0.113 + real'($urandom % 9000) / 1000.0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Judged outputs
  // ==========================================================================

  // An output is judged on every clk cycle once each domain that it depends
  // on has been through a reset. The data outputs are only reported.
  localparam int OUTPUTS = 4;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"jet_in_ready", "result_valid", "reg_ack", "scan_out"};

  bit    core_reset_done;
  bit    register_reset_done;
  string phase;
  int    judged      [OUTPUTS];
  int    unknown     [OUTPUTS];
  real   first_seen  [OUTPUTS];
  int    phase_count;
  int    failures;

  function automatic bit output_judged(int index);
    case (index)
      2:       return register_reset_done;
      default: return core_reset_done;
    endcase
  endfunction

  function automatic bit output_unknown(int index);
    case (index)
      0:       return $isunknown(jet_in_ready);
      1:       return $isunknown(result_valid);
      2:       return $isunknown(reg_ack);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  int beats;
  int results;
  int acknowledges;

  always @(posedge clk) begin
    beats   += int'(jet_in_valid === 1'b1 && jet_in_ready === 1'b1);
    results += int'(result_valid === 1'b1 && result_ready === 1'b1);
  end

  always @(posedge reg_clk)
    acknowledges += int'(reg_ack === 1'b1);

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!output_judged(index))
        continue;
      judged[index]++;
      if (output_unknown(index)) begin
        if (unknown[index] == 0)
          first_seen[index] = $realtime;
        unknown[index]++;
      end
    end
  end

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 34)
      result = {result, " "};
    return result;
  endfunction

  task automatic start_phase(string name);
    phase        = name;
    beats        = 0;
    results      = 0;
    acknowledges = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      judged[index]  = 0;
      unknown[index] = 0;
    end
  endtask

  task automatic end_phase();
    string judged_names;
    string faults;
    string others;

    judged_names = "";
    faults       = "";
    others       = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (judged[index] == 0) begin
        others = {others, " ", OUTPUT_NAME[index], " not judged,"};
        continue;
      end
      judged_names = {judged_names, " ", OUTPUT_NAME[index]};
      if (unknown[index] > 0)
        faults = {faults, $sformatf(" %s unknown in %0d of %0d cycles from %0.3f ns,",
                                    OUTPUT_NAME[index], unknown[index], judged[index], first_seen[index])};
    end
    phase_count++;
    if (faults == "") begin
      $display("PASS  %s%s known in every cycle", padded(phase), judged_names);
    end else begin
      failures++;
      $display("FAIL  %s%s", padded(phase), faults.substr(0, faults.len() - 2));
    end
    $display("NOTE  %s%s result_data %s, reg_rdata %s, %0d beats, %0d results and %0d acknowledges",
             padded(phase), others, $isunknown(result_data) ? "unknown" : "known",
             $isunknown(reg_rdata) ? "unknown" : "known", beats, results, acknowledges);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A pin stays low for RESET_CYCLES edges of its own clock. Its domain has
  // entered reset by the third, and is judged from then on.
  // The design's assertions read the core state, which is unknown until the
  // core has been reset, so they are turned off until then.
  initial $assertoff(0, dut);

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    core_reset_done = 1'b1;
    $asserton(0, dut);
    repeat (RESET_CYCLES - 3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    register_reset_done = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      register_reset();
    join
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Jets of three constituents are offered back to back once the core has
  // been reset, so that later resets meet beats and results in flight.
  bit traffic;
  int beat_index;

  always @(posedge clk) begin
    if (traffic && core_reset_done) begin
      if (jet_in_valid && jet_in_ready)
        beat_index = (beat_index + 1) % 4;
      jet_in_valid <= 1'b1;
      jet_in_data  <= beat_index == 0 ? {1'b1, 2'b00, 5'd3, 8'd0, 8'($urandom), 8'd0}
                                      : {6'd0, 10'($urandom), 8'($urandom), 8'($urandom)};
      result_ready <= ($urandom % 4) != 0;
    end else begin
      jet_in_valid <= 1'b0;
    end
  end

  // The master holds each request until its acknowledge, and so also through
  // every reset and into the first cycle after it.
  initial begin
    wait (traffic && core_reset_done && register_reset_done);
    forever begin
      @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_write = ($urandom % 2) == 0;
      reg_addr  = reg_write ? 8'h0C : 8'($urandom % 5);
      reg_wdata = 32'($urandom % 64);
      do
        @(posedge reg_clk);
      while (reg_ack !== 1'b1);
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // pass_in becomes known after a few cycles of an unknown start, and
  // pass_out must follow exactly two clk edges later.
  initial begin
    logic [319:0] value;
    logic         early;

    repeat (3) @(negedge clk);
    for (int word = 0; word < 10; word++)
      value[word * 32 +: 32] = $urandom;
    pass_in = value;
    @(posedge clk);
    @(negedge clk);
    early = !$isunknown(pass_out);
    @(posedge clk);
    @(negedge clk);
    phase_count++;
    if (!early && pass_out === value) begin
      $display("PASS  %s pass_out unknown one edge and equal to pass_in two edges after it became known",
               padded("pass-through"));
    end else begin
      failures++;
      $display("FAIL  %s pass_out %s one edge and %s two edges after pass_in became known", padded("pass-through"),
               early ? "known" : "unknown", pass_out === value ? "equal" : $isunknown(pass_out) ? "unknown" : "wrong");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string first;

  initial begin
    if (!$value$plusargs("first=%s", first))
      first = "both";
    $display("INFO  first reset: %s, reg_clk phase %0.3f ns", first, reg_phase_ns);

    repeat (8) @(posedge clk);
    @(negedge clk);
    $display("INFO  before any reset: jet_in_ready %b, result_valid %b, reg_ack %b, result_data %h",
             jet_in_ready, result_valid, reg_ack, result_data);

    case (first)
      "core": begin
        start_phase("core reset alone from X");
        core_reset();
        settle();
        end_phase();
        start_phase("register-port reset after it");
        register_reset();
      end
      "register": begin
        start_phase("register-port reset alone from X");
        register_reset();
        settle();
        end_phase();
        start_phase("core reset after it");
        core_reset();
      end
      "both": begin
        start_phase("both resets from X");
        both_resets();
      end
      default:
        $fatal(1, "+first=%s: give core, register or both", first);
    endcase
    settle();
    end_phase();

    traffic = 1'b1;
    settle();

    start_phase("core reset in traffic");
    core_reset();
    settle();
    end_phase();

    start_phase("register-port reset in traffic");
    register_reset();
    settle();
    end_phase();

    start_phase("both resets in traffic");
    both_resets();
    settle();
    end_phase();

    if (failures > 0)
      $error("%0d of %0d reset checks failed", failures, phase_count);
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "time-out");
  end

endmodule
