// ============================================================================
// ecf_gate_check_pkg.sv  State shared by the lane gate checker and bench
// ============================================================================

package ecf_gate_check_pkg;

  localparam int MAX_TABLES = 64;

  bit          armed     = 1'b0;
  real         period_ns = 0.943;
  int unsigned tables    = 0;
  int unsigned slices    = 0;
  int unsigned closures  = 0;
  int unsigned errors    = 0;

  // Each table's last clock edge, and how far it came after the last read
  string       table_name  [MAX_TABLES];
  realtime     last_edge   [MAX_TABLES];
  longint      after_read  [MAX_TABLES];
  longint      drain_edges [MAX_TABLES];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage
