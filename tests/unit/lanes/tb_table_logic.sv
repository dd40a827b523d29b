// ============================================================================
// tb_table_logic.sv : decode in logic, synthesized, against the table
// ============================================================================

module tb_table_logic;

  logic        clk = 1'b0;
  logic [9:0]  code = '0;
  logic [12:0] want, got;
  int          errors = 0;

  always #5 clk = ~clk;

  link_decode_table #(.IN_LOGIC (1'b0)) u_table (
    .clk (clk), .rst (1'b0), .code_a (code), .entry_a (want), .code_b (10'd0), .entry_b ()
  );

  link_decode_table_synth u_logic (
    .clk (clk), .rst (1'b0), .code_a (code), .entry_a (got), .code_b (~code), .entry_b ()
  );

  // both give an entry three cycles after its code
  initial begin
    for (int i = 0; i < 1024 + 4; i++) begin
      @(negedge clk);
      if (i >= 4 && got !== want) begin
        if (errors < 5) $display("mismatch at code %0d: %b, table %b", i - 4, got, want);
        errors++;
      end
      code = 10'(i);
    end
    if (errors == 0) $display("PASS decode logic matches the table on all 1024 codes");
    else             $display("FAIL decode logic: %0d codes differ", errors);
    $finish;
  end

endmodule
