// ============================================================================
// ecf_input.sv  Stream edge register, beat parsing and store writes
// ============================================================================

module ecf_input
  import ecf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  jet_in_valid,
  input  logic [31:0]           jet_in_data,
  output logic                  jet_in_ready,

  input  logic [4:0]            store_queued,
  input  logic                  file_available,

  output logic                  open_valid,
  output logic [7:0]            open_tag,
  output logic [7:0]            open_rho,
  output logic                  open_empty,
  output logic                  open_bypass,

  output logic                  close_valid,
  output logic [4:0]            close_count,
  output logic                  close_error,
  output logic [PT_SUM_W-1:0]   close_pt_sum,

  output logic                  write_valid,
  output logic                  write_bypass,
  output logic [3:0]            write_index,
  output logic [PT_W-1:0]       write_pt,
  output logic [ETA_W-1:0]      write_eta,
  output logic [PHI_W-1:0]      write_phi,

  output logic                  busy,
  output logic                  jet_accepted,
  output logic                  malformed_jet,
  output logic                  stray_beat
);

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------
  logic                         ready_q;
  logic                         beat_valid_q;
  logic [31:0]                  beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_q       <= '0;
    end else begin
      beat_valid_q <= jet_in_valid & ready_q;
      beat_q       <= jet_in_data;
    end
  end

  assign jet_in_ready = ready_q;

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------
  logic                         beat_header;
  logic [4:0]                   beat_count;
  logic [7:0]                   beat_rho;
  logic [7:0]                   beat_tag;
  logic [PT_W-1:0]              beat_pt;
  logic [ETA_W-1:0]             beat_eta;
  logic [PHI_W-1:0]             beat_phi;

  assign beat_header = beat_q[HDR_BIT];
  assign beat_count  = beat_q[COUNT_LSB +: 5];
  assign beat_rho    = beat_q[RHO_LSB +: 8];
  assign beat_tag    = beat_q[TAG_LSB +: 8];
  assign beat_pt     = beat_q[PT_LSB +: PT_W];
  assign beat_eta    = beat_q[ETA_LSB +: ETA_W];
  assign beat_phi    = beat_q[PHI_LSB +: PHI_W];

  // --------------------------------------------------------------------------
  // Beat classes
  // --------------------------------------------------------------------------
  logic                         jet_open_q;
  logic [4:0]                   expected_q;
  logic [4:0]                   received_q;
  logic                         over_q;
  logic                         bypass_q;
  logic [PT_SUM_W-1:0]          pt_sum_q;

  logic                         header_beat;
  logic                         member_beat;
  logic                         stray;
  logic                         last_member;
  logic                         early_close;
  logic                         count_over;
  logic                         count_zero;
  logic                         bypass_allowed;
  logic [PT_SUM_W-1:0]          pt_sum_next;

  assign header_beat = beat_valid_q & beat_header;
  assign member_beat = beat_valid_q & ~beat_header & jet_open_q;
  assign stray       = beat_valid_q & ~beat_header & ~jet_open_q;
  assign last_member = member_beat & (received_q + 5'd1 == expected_q);
  assign early_close = header_beat & jet_open_q;
  assign count_over  = beat_count > 5'(MAX_COUNT);
  assign count_zero  = beat_count == 5'd0;
  assign pt_sum_next = pt_sum_q + PT_SUM_W'(beat_pt);

  // A jet goes straight into the pair unit's register file only when nothing
  // is ahead of it, either in the store or in this unit's open register.
  assign bypass_allowed = file_available & (store_queued == 5'd0) & ~open_valid;

  // --------------------------------------------------------------------------
  // Open jet
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      jet_open_q <= 1'b0;
      expected_q <= '0;
      received_q <= '0;
      over_q     <= 1'b0;
      bypass_q   <= 1'b0;
      pt_sum_q   <= '0;
    end else if (header_beat) begin
      jet_open_q <= ~count_zero;
      expected_q <= count_over ? 5'(MAX_COUNT) : beat_count;
      received_q <= '0;
      over_q     <= count_over;
      bypass_q   <= bypass_allowed;
      pt_sum_q   <= '0;
    end else if (member_beat) begin
      jet_open_q <= ~last_member;
      received_q <= received_q + 5'd1;
      pt_sum_q   <= pt_sum_next;
    end
  end

  // --------------------------------------------------------------------------
  // Store events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid  <= 1'b0;
      close_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      open_valid  <= header_beat;
      close_valid <= early_close | last_member;
      write_valid <= member_beat;
    end
  end

  always_ff @(posedge clk) begin
    open_tag     <= beat_tag;
    open_rho     <= beat_rho;
    open_empty   <= count_zero;
    open_bypass  <= bypass_allowed;
    close_count  <= early_close ? received_q : expected_q;
    close_error  <= early_close | over_q;
    close_pt_sum <= early_close ? pt_sum_q : pt_sum_next;
    write_bypass <= bypass_q;
    write_index  <= received_q[3:0];
    write_pt     <= beat_pt;
    write_eta    <= beat_eta;
    write_phi    <= beat_phi;
  end

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      jet_accepted  <= 1'b0;
      malformed_jet <= 1'b0;
      stray_beat    <= 1'b0;
    end else begin
      jet_accepted  <= header_beat;
      malformed_jet <= early_close | (last_member & over_q);
      stray_beat    <= stray;
    end
  end

  assign busy = beat_valid_q | jet_open_q | open_valid | close_valid;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Every header needs a free slot when its open event reaches the store,
  // three cycles after its transfer. Headers that may still be on the way
  // (open event, edge register, a transfer in this cycle) are counted as
  // taken, so the store never overflows and ready stays a plain register.
  logic [5:0]                   slots_claimed;

  assign slots_claimed = 6'(store_queued) + 6'(open_valid) + 6'(header_beat) + 6'(ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slots_claimed < 6'(QUEUE_JETS);
    end
  end

endmodule
