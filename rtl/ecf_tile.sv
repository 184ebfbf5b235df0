// ============================================================================
// ecf_tile.sv  ECF tagger tile top level
// ============================================================================

module ecf_tile
  import ecf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   jet_in_valid,
  input  logic [31:0]            jet_in_data,
  output logic                   jet_in_ready,

  output logic                   result_valid,
  output logic [31:0]            result_data,
  input  logic                   result_ready,

  input  logic [PASS_WIDTH-1:0]  pass_in,
  output logic [PASS_WIDTH-1:0]  pass_out,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets and clock gates
  // ==========================================================================
  logic                          rst;
  logic                          reg_rst;

  ecf_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  ecf_reset_sync u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  logic                          pair_enable;
  logic [LANES-1:0]              lane_enable;
  logic                          ratio_enable;
  logic                          pair_clk;
  logic                          ratio_clk;

  // Every gate is held open during reset so that gated registers see it
  ecf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  ecf_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================
  ecf_pass_bus u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // ==========================================================================
  // Input and store
  // ==========================================================================
  logic [4:0]                    store_queued;
  logic                          file_available;
  logic                          input_busy;
  logic                          store_busy;

  logic                          open_valid;
  logic [7:0]                    open_tag;
  logic [7:0]                    open_rho;
  logic                          open_empty;
  logic                          open_bypass;
  logic                          close_valid;
  logic [4:0]                    close_count;
  logic                          close_error;
  logic [PT_SUM_W-1:0]           close_pt_sum;
  logic                          write_valid;
  logic                          write_bypass;
  logic [3:0]                    write_index;
  logic [PT_W-1:0]               write_pt;
  logic [ETA_W-1:0]              write_eta;
  logic [PHI_W-1:0]              write_phi;

  logic                          jet_accepted;
  logic                          malformed_jet;
  logic                          stray_beat;

  ecf_input u_input (
    .clk            (clk),
    .rst            (rst),
    .jet_in_valid   (jet_in_valid),
    .jet_in_data    (jet_in_data),
    .jet_in_ready   (jet_in_ready),
    .store_queued   (store_queued),
    .file_available (file_available),
    .open_valid     (open_valid),
    .open_tag       (open_tag),
    .open_rho       (open_rho),
    .open_empty     (open_empty),
    .open_bypass    (open_bypass),
    .close_valid    (close_valid),
    .close_count    (close_count),
    .close_error    (close_error),
    .close_pt_sum   (close_pt_sum),
    .write_valid    (write_valid),
    .write_bypass   (write_bypass),
    .write_index    (write_index),
    .write_pt       (write_pt),
    .write_eta      (write_eta),
    .write_phi      (write_phi),
    .busy           (input_busy),
    .jet_accepted   (jet_accepted),
    .malformed_jet  (malformed_jet),
    .stray_beat     (stray_beat)
  );

  logic                          file_free;
  logic                          load_valid;
  logic [3:0]                    load_index;
  logic [PT_W-1:0]               load_pt;
  logic [ETA_W-1:0]              load_eta;
  logic [PHI_W-1:0]              load_phi;
  logic                          jet_loaded;
  logic [4:0]                    jet_count;
  logic [7:0]                    jet_tag;
  logic                          jet_error;
  logic [PT_SUM_W-1:0]           jet_pt_sum;
  logic                          jet_start;

  ecf_store u_store (
    .clk            (clk),
    .rst            (rst),
    .open_valid     (open_valid),
    .open_tag       (open_tag),
    .open_rho       (open_rho),
    .open_empty     (open_empty),
    .open_bypass    (open_bypass),
    .close_valid    (close_valid),
    .close_count    (close_count),
    .close_error    (close_error),
    .close_pt_sum   (close_pt_sum),
    .write_valid    (write_valid),
    .write_bypass   (write_bypass),
    .write_index    (write_index),
    .write_pt       (write_pt),
    .write_eta      (write_eta),
    .write_phi      (write_phi),
    .queued         (store_queued),
    .file_available (file_available),
    .busy           (store_busy),
    .file_free      (file_free),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_pt        (load_pt),
    .load_eta       (load_eta),
    .load_phi       (load_phi),
    .jet_loaded     (jet_loaded),
    .jet_count      (jet_count),
    .jet_tag        (jet_tag),
    .jet_error      (jet_error),
    .jet_pt_sum     (jet_pt_sum),
    .jet_start      (jet_start)
  );

  // ==========================================================================
  // Pair unit
  // ==========================================================================
  logic                          pair_start;
  logic                          pair_start_buffer;
  logic [4:0]                    pair_start_count;
  logic                          pair_busy;
  logic                          words_done;
  logic                          e2_valid;
  logic [E2_W-1:0]               e2;
  logic                          table_write_enable;
  logic [6:0]                    table_write_address;
  logic [63:0]                   table_write_data;

  ecf_pair_unit u_pair (
    .clk                 (pair_clk),
    .rst                 (rst),
    .load_valid          (load_valid),
    .load_index          (load_index),
    .load_pt             (load_pt),
    .load_eta            (load_eta),
    .load_phi            (load_phi),
    .start               (pair_start),
    .start_buffer        (pair_start_buffer),
    .start_count         (pair_start_count),
    .busy                (pair_busy),
    .file_free           (file_free),
    .words_done          (words_done),
    .e2_valid            (e2_valid),
    .e2                  (e2),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic                          lane_start;
  logic                          lane_start_buffer;
  logic [4:0]                    lane_start_count;
  logic [PT_SCALE_W-1:0]         lane_start_pt_shift;
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              lane_last_read;
  logic [LANES-1:0]              lane_e3_valid;
  logic [LANES-1:0][E3_W-1:0]    lane_e3;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic lane_clk;

    ecf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane] | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    ecf_lane #(.LANE_INDEX(lane)) u_unit (
      .clk                 (lane_clk),
      .table_clk           (pair_clk),
      .rst                 (rst),
      .table_write_enable  (table_write_enable),
      .table_write_address (table_write_address),
      .table_write_data    (table_write_data),
      .start               (lane_start),
      .start_buffer        (lane_start_buffer),
      .start_count         (lane_start_count),
      .start_pt_shift      (lane_start_pt_shift),
      .busy                (lane_busy[lane]),
      .last_read           (lane_last_read[lane]),
      .e3_valid            (lane_e3_valid[lane]),
      .e3                  (lane_e3[lane])
    );
  end

  // ==========================================================================
  // Ratio unit and result queue
  // ==========================================================================
  logic                          ratio_in_valid;
  logic [E2_W-1:0]               ratio_in_e2;
  logic [PT_SUM_W-1:0]           ratio_in_pt_sum;
  logic [7:0]                    ratio_in_tag;
  logic                          ratio_in_error;
  logic                          ratio_busy;
  logic                          ratio_out_valid;
  logic [31:0]                   ratio_out_result;
  logic [2:0][PT_SUM_W-1:0]      bin_edge;
  logic [3:0][D2_W-1:0]          d2_threshold;

  ecf_ratio u_ratio (
    .clk          (ratio_clk),
    .rst          (rst),
    .in_valid     (ratio_in_valid),
    .in_e3        (lane_e3),
    .in_e2        (ratio_in_e2),
    .in_pt_sum    (ratio_in_pt_sum),
    .in_tag       (ratio_in_tag),
    .in_error     (ratio_in_error),
    .bin_edge     (bin_edge),
    .d2_threshold (d2_threshold),
    .busy         (ratio_busy),
    .out_valid    (ratio_out_valid),
    .out_result   (ratio_out_result)
  );

  logic                          result_sent;

  ecf_result u_result (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (ratio_out_valid),
    .in_result    (ratio_out_result),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .sent         (result_sent)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic                          status_busy;

  ecf_sequencer u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .jet_loaded          (jet_loaded),
    .jet_count           (jet_count),
    .jet_tag             (jet_tag),
    .jet_error           (jet_error),
    .jet_pt_sum          (jet_pt_sum),
    .jet_start           (jet_start),
    .pair_start          (pair_start),
    .pair_start_buffer   (pair_start_buffer),
    .pair_start_count    (pair_start_count),
    .pair_load_valid     (load_valid),
    .pair_busy           (pair_busy),
    .pair_words_done     (words_done),
    .pair_e2_valid       (e2_valid),
    .pair_e2             (e2),
    .lane_start          (lane_start),
    .lane_start_buffer   (lane_start_buffer),
    .lane_start_count    (lane_start_count),
    .lane_start_pt_shift (lane_start_pt_shift),
    .lane_busy           (lane_busy),
    .lane_last_read      (lane_last_read),
    .lane_e3_valid       (lane_e3_valid),
    .ratio_in_valid      (ratio_in_valid),
    .ratio_in_e2         (ratio_in_e2),
    .ratio_in_pt_sum     (ratio_in_pt_sum),
    .ratio_in_tag        (ratio_in_tag),
    .ratio_in_error      (ratio_in_error),
    .ratio_busy          (ratio_busy),
    .result_sent         (result_sent),
    .pair_enable         (pair_enable),
    .lane_enable         (lane_enable),
    .ratio_enable        (ratio_enable),
    .input_busy          (input_busy),
    .store_busy          (store_busy),
    .status_busy         (status_busy)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                          access_valid;
  logic                          access_write;
  logic [7:0]                    access_address;
  logic [31:0]                   access_write_data;
  logic [31:0]                   access_read_data;

  ecf_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst               (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  ecf_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .status_queued     (store_queued),
    .status_busy       (status_busy),
    .jet_accepted      (jet_accepted),
    .result_sent       (result_sent),
    .malformed_jet     (malformed_jet),
    .stray_beat        (stray_beat),
    .bin_edge          (bin_edge),
    .d2_threshold      (d2_threshold)
  );

endmodule
