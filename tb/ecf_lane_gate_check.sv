// ============================================================================
// ecf_lane_gate_check.sv  Lane clock-gate and table-read checker
// ============================================================================

// Bound to the table macro, which keeps its pins in the RTL and in flattened
// netlists alike. Sign-off takes a bound checker only in an extra bench, so
// this file is compiled in the extra bench of the sign-off configuration and
// not in design.json's. The lane comes from the instance path, and a table
// whose path names no lane, as in a gate-level netlist, stays unchecked.
module ecf_table_read_check
  import ecf_pkg::*;
(
  input logic read_clk,
  input logic read_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  function automatic int lane_from_path(string path);
    string marks[2] = '{"u_lane[", "u_lane__BRA__"};
    int    number;
    int    position;
    foreach (marks[index])
      for (int start = 0; start + marks[index].len() < path.len(); start++)
        if (path.substr(start, start + marks[index].len() - 1) == marks[index]) begin
          number   = 0;
          position = start + marks[index].len();
          while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
            number = number * 10 + (path[position] - "0");
            position++;
          end
          return (position > start + marks[index].len()) ? number : -1;
        end
    return -1;
  endfunction

  int              lane        = -1;
  int              table_index = -1;
  int              slice_reads = 0;
  int              spare_slots = 0;
  string           name;

  // Edges are numbered in core clock cycles, from the time between edges
  bit              tracking    = 1'b0;
  longint          edge_index  = 0;
  realtime         edge_time   = 0.0;
  bit              read_seen   = 1'b0;
  longint          read_edge   = 0;
  int              run         = 0;
  bit              start_edge  = 1'b0;
  bit              reported    = 1'b0;

  initial begin
    name = $sformatf("%m");
    lane = lane_from_path(name);
    name = $sformatf("lane %0d table %s", lane, name.substr(0, name.len() - 14));
    if (lane >= 0 && lane < LANES && ecf_gate_check_pkg::tables < ecf_gate_check_pkg::MAX_TABLES) begin
      slice_reads = ((lane + 1) * SLICE < TRIPLES) ? SLICE : TRIPLES - lane * SLICE;
      spare_slots = SLICE - slice_reads;
      table_index = ecf_gate_check_pkg::tables++;
      ecf_gate_check_pkg::table_name[table_index]  = name;
      ecf_gate_check_pkg::last_edge[table_index]   = -1.0;
      ecf_gate_check_pkg::after_read[table_index]  = -1;
      ecf_gate_check_pkg::drain_edges[table_index] = spare_slots + 9;
    end else begin
      lane = -1;
    end
  end

  function automatic void fail(string message);
    if (!reported)
      ecf_gate_check_pkg::fail($sformatf("%s: %s", name, message));
    reported = 1'b1;
  endfunction

  // Last edge of the drain: E3 leaves ten edges after the last_read cycle, and
  // a lane with spare slots makes its last read that many cycles earlier
  function automatic longint drain_end();
    return read_edge + spare_slots + 9;
  endfunction

  always @(posedge read_clk) begin : check
    longint gap;

    if (lane >= 0 && ecf_gate_check_pkg::armed) begin
      gap = tracking ? longint'(($realtime - edge_time) / ecf_gate_check_pkg::period_ns) : 1000;
      tracking   = 1'b1;
      edge_index += gap;
      edge_time   = $realtime;

      // read run ends
      if (run != 0 && !(read_enable === 1'b1 && gap == 1)) begin
        if (run % slice_reads != 0)
          fail($sformatf("read %0d times in a row, not a whole number of slices of %0d", run, slice_reads));
        else
          ecf_gate_check_pkg::slices += run / slice_reads;
        run = 0;
      end

      // gate closed before this edge
      if (gap > 1) begin
        ecf_gate_check_pkg::closures++;
        if (read_seen && edge_index - gap < drain_end())
          fail($sformatf("clock stopped %0d edges after the last read, before E3 was handed over",
                         edge_index - gap - read_edge));
        if (start_edge)
          fail("the clock gave one edge and stopped again with no read");
        if (read_enable !== 1'b0)
          fail($sformatf("read enable %b at the first clock edge after the gate opened", read_enable));
        start_edge = 1'b1;
      end else if (start_edge) begin
        if (read_enable !== 1'b1 && read_seen)
          fail($sformatf("clock still running %0d edges after the last read, with the lane idle",
                         edge_index - read_edge));
        else if (read_enable !== 1'b1)
          fail("clock running before the first read, with the lane idle");
        start_edge = 1'b0;
      end else if (read_enable !== 1'b1 && (!read_seen || edge_index > drain_end())) begin
        start_edge = 1'b1;
      end

      if (read_enable === 1'b1) begin
        run++;
        read_seen = 1'b1;
        read_edge = edge_index;
        reported  = 1'b0;
      end
      ecf_gate_check_pkg::last_edge[table_index]  = edge_time;
      ecf_gate_check_pkg::after_read[table_index] = read_seen ? edge_index - read_edge : -1;
    end
  end

endmodule

bind fakeregfile_128x64 ecf_table_read_check u_read_check (
  .read_clk    (rclk),
  .read_enable (ren_in)
);
