// ============================================================================
// ecf_store.sv  Sixteen-jet constituent queue and pair-unit loader
// ============================================================================

module ecf_store
  import ecf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  open_valid,
  input  logic [7:0]            open_tag,
  input  logic [7:0]            open_rho,
  input  logic                  open_empty,
  input  logic                  open_bypass,

  input  logic                  close_valid,
  input  logic [4:0]            close_count,
  input  logic                  close_error,
  input  logic [PT_SUM_W-1:0]   close_pt_sum,

  input  logic                  write_valid,
  input  logic                  write_bypass,
  input  logic [3:0]            write_index,
  input  logic [PT_W-1:0]       write_pt,
  input  logic [ETA_W-1:0]      write_eta,
  input  logic [PHI_W-1:0]      write_phi,

  output logic [4:0]            queued,
  output logic                  file_available,
  output logic                  busy,

  input  logic                  file_free,
  output logic                  load_valid,
  output logic [3:0]            load_index,
  output logic [PT_W-1:0]       load_pt,
  output logic [ETA_W-1:0]      load_eta,
  output logic [PHI_W-1:0]      load_phi,

  output logic                  jet_loaded,
  output logic [4:0]            jet_count,
  output logic [7:0]            jet_tag,
  output logic                  jet_error,
  output logic [PT_SUM_W-1:0]   jet_pt_sum,
  input  logic                  jet_start
);

  localparam int                SLOT_W = 4;
  localparam int                WORD_W = 28;

  // --------------------------------------------------------------------------
  // Header queue
  // --------------------------------------------------------------------------
  logic [QUEUE_JETS-1:0][7:0]          entry_tag;
  logic [QUEUE_JETS-1:0][7:0]          entry_rho;
  logic [QUEUE_JETS-1:0][4:0]          entry_count;
  logic [QUEUE_JETS-1:0]               entry_error;
  logic [QUEUE_JETS-1:0][PT_SUM_W-1:0] entry_pt_sum;
  logic [QUEUE_JETS-1:0]               entry_complete;

  logic [SLOT_W-1:0]            head_q;
  logic [SLOT_W-1:0]            tail_q;
  logic [SLOT_W-1:0]            open_slot_q;
  logic [4:0]                   queued_q;
  logic                         open_bypass_q;

  // Close refers to the jet opened last, open to the next free slot, so the
  // two can meet in one cycle (a header that ends a short jet).
  always_ff @(posedge clk) begin
    if (open_valid) begin
      entry_tag[tail_q]      <= open_tag;
      entry_rho[tail_q]      <= open_rho;
      entry_count[tail_q]    <= '0;
      entry_error[tail_q]    <= 1'b0;
      entry_pt_sum[tail_q]   <= '0;
    end
    if (close_valid) begin
      entry_count[open_slot_q]  <= close_count;
      entry_error[open_slot_q]  <= close_error;
      entry_pt_sum[open_slot_q] <= close_pt_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_complete <= '0;
    end else begin
      if (open_valid) begin
        entry_complete[tail_q] <= open_empty;
      end
      if (close_valid) begin
        entry_complete[open_slot_q] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bypass completion
  // --------------------------------------------------------------------------
  // A bypass jet is the only jet in the queue and its constituents are
  // already in the pair unit, so it leaves the queue as soon as it is closed.
  logic                         bypass_close;
  logic                         bypass_empty;
  logic                         bypass_done;

  assign bypass_close = close_valid & open_bypass_q;
  assign bypass_empty = open_valid & open_bypass & open_empty;
  assign bypass_done  = bypass_close | bypass_empty;

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------
  logic                         loading_q;
  logic [4:0]                   load_next_q;
  logic [4:0]                   load_total_q;
  logic                         read_valid_q;
  logic                         read_last_q;
  logic [3:0]                   read_index_q;
  logic                         fill_valid_q;
  logic                         fill_last_q;
  logic [3:0]                   fill_index_q;
  logic [PT_W+ETA_W+PHI_W-1:0]  fill_word_q;
  logic                         jet_loaded_q;

  logic                         file_ready;
  logic                         loader_begin;
  logic                         loader_empty;
  logic                         issue_pending;
  logic                         issue_blocked;
  logic                         issue;
  logic                         issue_last;
  logic                         loader_done;
  logic                         pop;

  // A loaded jet keeps the file until its start, and the pair unit holds
  // file_free low from the start to its last operand read.
  assign file_ready     = file_free & ~jet_loaded_q & ~loading_q;
  assign file_available = file_ready;

  assign loader_begin  = file_ready & (queued_q != 5'd0) & entry_complete[head_q];
  assign loader_empty  = loader_begin & (entry_count[head_q] == 5'd0);
  assign issue_pending = loading_q & (load_next_q != load_total_q);
  assign issue_blocked = write_valid & (write_index[1:0] == load_next_q[1:0]);
  assign issue         = issue_pending & ~issue_blocked;
  assign issue_last    = issue & (load_next_q + 5'd1 == load_total_q);
  assign loader_done   = fill_last_q | loader_empty;
  assign pop           = bypass_done | loader_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q     <= 1'b0;
      load_next_q   <= '0;
      load_total_q  <= '0;
      read_valid_q  <= 1'b0;
      read_last_q   <= 1'b0;
      fill_valid_q  <= 1'b0;
      fill_last_q   <= 1'b0;
    end else begin
      if (loader_begin & ~loader_empty) begin
        loading_q    <= 1'b1;
        load_next_q  <= '0;
        load_total_q <= entry_count[head_q];
      end else if (fill_last_q) begin
        loading_q    <= 1'b0;
      end else if (issue) begin
        load_next_q  <= load_next_q + 5'd1;
      end
      read_valid_q <= issue;
      read_last_q  <= issue_last;
      fill_valid_q <= read_valid_q;
      fill_last_q  <= read_last_q;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Constituent c of slot s lies in bank c mod 4 at address 4s + c/4. An
  // input write takes its bank, and the loader tries that read again.
  logic [3:0][WORD_W-1:0]       bank_read_data;
  logic [WORD_W-1:0]            write_word;

  assign write_word = {{(WORD_W - PT_W - ETA_W - PHI_W){1'b0}}, write_pt, write_eta, write_phi};

  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    logic       write_here;
    logic       read_here;
    logic [5:0] address;

    assign write_here = write_valid & (write_index[1:0] == 2'(bank));
    assign read_here  = issue & (load_next_q[1:0] == 2'(bank));
    assign address    = write_here ? {open_slot_q, write_index[3:2]} : {head_q, load_next_q[3:2]};

    ecf_bank_ram u_ram (
      .clk          (clk),
      .chip_enable  (write_here | read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_word),
      .read_data    (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_index_q <= load_next_q[3:0];
    end
    fill_index_q <= read_index_q;
    fill_word_q  <= bank_read_data[read_index_q[1:0]][PT_W+ETA_W+PHI_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Pair-unit file port
  // --------------------------------------------------------------------------
  logic                         bypass_write;

  assign bypass_write = write_valid & write_bypass;
  assign load_valid   = bypass_write | fill_valid_q;
  assign load_index   = bypass_write ? write_index : fill_index_q;
  assign load_pt      = bypass_write ? write_pt  : fill_word_q[ETA_W + PHI_W +: PT_W];
  assign load_eta     = bypass_write ? write_eta : fill_word_q[PHI_W +: ETA_W];
  assign load_phi     = bypass_write ? write_phi : fill_word_q[0 +: PHI_W];

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q        <= '0;
      tail_q        <= '0;
      open_slot_q   <= '0;
      queued_q      <= '0;
      open_bypass_q <= 1'b0;
    end else begin
      if (open_valid) begin
        tail_q        <= tail_q + SLOT_W'(1);
        open_slot_q   <= tail_q;
        open_bypass_q <= open_bypass & ~open_empty;
      end else if (close_valid) begin
        open_bypass_q <= 1'b0;
      end
      if (pop) begin
        head_q <= head_q + SLOT_W'(1);
      end
      queued_q <= queued_q + 5'(open_valid) - 5'(pop);
    end
  end

  assign queued = queued_q;
  assign busy   = (queued_q != 5'd0) | jet_loaded_q | loading_q;

  // --------------------------------------------------------------------------
  // Jet in the pair unit's file
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      jet_loaded_q <= 1'b0;
    end else if (pop) begin
      jet_loaded_q <= 1'b1;
    end else if (jet_start) begin
      jet_loaded_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_close) begin
      jet_count  <= close_count;
      jet_tag    <= entry_tag[open_slot_q];
      jet_error  <= close_error;
      jet_pt_sum <= close_pt_sum;
    end else if (bypass_empty) begin
      jet_count  <= '0;
      jet_tag    <= open_tag;
      jet_error  <= 1'b0;
      jet_pt_sum <= '0;
    end else if (loader_done) begin
      jet_count  <= entry_count[head_q];
      jet_tag    <= entry_tag[head_q];
      jet_error  <= entry_error[head_q];
      jet_pt_sum <= entry_pt_sum[head_q];
    end
  end

  assign jet_loaded = jet_loaded_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Registers start unknown, so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) open_valid |-> (queued_q != 5'(QUEUE_JETS)) || pop);
  a_one_completion: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(loader_begin && bypass_done));
  a_one_file_writer: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(bypass_write && fill_valid_q));
  a_pop_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) pop |-> !jet_loaded_q);
  a_file_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) jet_start |=> !file_free);

endmodule
