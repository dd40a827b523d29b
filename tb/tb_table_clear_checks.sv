// ============================================================================
// tb_table_clear_checks.sv : core reset release and table sweep end
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Table clearing at the threshold master
// ============================================================================
// The notes let the case judge place the replies of a poll against the
// release of the core reset and the end of the clearing sweep.
module tb_table_clear_check (
  input logic rst,
  input logic clearing
);

  always @(negedge rst) $display("%0t NOTE table clear: core reset released", $time);
  always @(negedge clearing) $display("%0t NOTE table clear: sweep ended", $time);

endmodule

`ifndef __ICARUS__
bind threshold_master tb_table_clear_check u_table_clear_check (
  .rst      (rst),
  .clearing (clearing)
);
`endif
