// ============================================================================
// tb_table_dump.sv : prints the decode table as simulation builds it
// ============================================================================

module tb_table_dump;

  logic clk = 1'b0;

  link_decode_table u_table (
    .clk (clk), .rst (1'b0), .code_a (10'd0), .entry_a (), .code_b (10'd0), .entry_b ()
  );

  // highest entry first, as Yosys prints a memory's INIT parameter
  initial begin
    #1;
    for (int i = 1023; i >= 0; i--) $write("%b", u_table.g_ram.table_rom[i]);
    $write("\n");
    $finish;
  end

endmodule
