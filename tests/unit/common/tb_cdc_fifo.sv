// ============================================================================
// tb_cdc_fifo.sv : committing dual-clock FIFO against a queue model
// ============================================================================

`timescale 1ns/1ps

`ifndef OUT_STAGE
`define OUT_STAGE 0
`endif

module tb_cdc_fifo;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_en = 0, wr_commit = 0, wr_rollback = 0, rd_en = 0;
  logic [17:0] wr_data = '0;
  logic        wr_full, rd_empty;
  logic [17:0] rd_data;
  logic [6:0]  wr_free, rd_count;

  always #3.3 wr_clk = ~wr_clk;
  always #4.1 rd_clk = ~rd_clk;

  cdc_fifo #(.WIDTH(18), .ADDR_BITS(6), .COMMIT(1'b1), .OUT_STAGE(`OUT_STAGE)) dut (.*);

  // ==========================================================================
  // Reference queue
  // ==========================================================================
  logic [17:0] committed [$];
  logic [17:0] pending [$];
  int errors = 0, popped = 0, seq = 0;

  // writer: units of random length, some rolled back
  initial begin
    repeat (5) @(posedge wr_clk);
    wr_rst = 0;
    rd_rst = 0;
    for (int unit = 0; unit < 400; unit++) begin
      int len;
      bit drop;
      len  = 1 + $urandom_range(0, 20);
      drop = ($urandom_range(0, 5) == 0);
      for (int i = 0; i < len; i++) begin
        @(negedge wr_clk);
        while (wr_full) @(negedge wr_clk);
        wr_en = 1;
        wr_data = 18'(seq++);
        wr_commit = (i == len - 1) && !drop;
        wr_rollback = (i == len - 1) && drop;
        pending.push_back(wr_data);
        @(posedge wr_clk);
        #0.1;
        wr_en = 0;
        wr_commit = 0;
        wr_rollback = 0;
      end
`ifndef PLANT_BUG
      if (!drop) begin
        foreach (pending[k]) committed.push_back(pending[k]);
      end
`else
      foreach (pending[k]) committed.push_back(pending[k]);
`endif
      pending.delete();
    end
    repeat (200) @(posedge rd_clk);
    if (committed.size() != 0) begin
      $display("FAIL: %0d committed entries never read", committed.size());
      errors++;
    end
    if (errors == 0 && popped > 1000) $display("PASS cdc_fifo: %0d entries", popped);
    else $display("FAIL cdc_fifo: %0d errors, %0d entries", errors, popped);
    $finish;
  end

  // reader: random pops, compares the head
  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty) begin
      if (committed.size() == 0 || rd_data != committed[0]) begin
        if (errors < 5) $display("mismatch: got %h", rd_data);
        errors++;
      end
      if (committed.size() != 0) void'(committed.pop_front());
      popped++;
    end
    rd_en <= ($urandom_range(0, 3) != 0);
  end

endmodule
