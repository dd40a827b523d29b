// ============================================================================
// test_message_ooc.v : wrappers for timing the test message units alone
// ============================================================================
// Every input is registered here, as it will be at the framer and the
// transmitter, so the paths into each unit are timed from a flip-flop.

module test_message_source_ooc (
  input         clk_core,
  input         rst_core,
  input         take,
  output [15:0] tag,
  output [79:0] payload
);

  reg take_q;

  always @(posedge clk_core or posedge rst_core)
    if (rst_core) take_q <= 1'b0;
    else          take_q <= take;

  test_message_source u_source (
    .clk     (clk_core),
    .rst     (rst_core),
    .take    (take_q),
    .tag     (tag),
    .payload (payload)
  );

endmodule

module test_message_counts_ooc (
  input         clk_core,
  input         rst_core,
  input         locked,
  input         good_test,
  input  [11:0] sequence_number,
  input         good_other,
  input         bad,
  input         clear,
  input         latch,
  output [47:0] good_latched,
  output [47:0] bad_latched,
  output [47:0] lost_latched
);

  reg        locked_q, good_test_q, good_other_q, bad_q, clear_q, latch_q;
  reg [11:0] sequence_q;

  always @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      {locked_q, good_test_q, good_other_q, bad_q, clear_q, latch_q} <= 6'b0;
      sequence_q <= 12'd0;
    end else begin
      {locked_q, good_test_q, good_other_q, bad_q, clear_q, latch_q} <=
        {locked, good_test, good_other, bad, clear, latch};
      sequence_q <= sequence_number;
    end

  test_message_counts u_counts (
    .clk             (clk_core),
    .rst             (rst_core),
    .locked          (locked_q),
    .good_test       (good_test_q),
    .sequence_number (sequence_q),
    .good_other      (good_other_q),
    .bad             (bad_q),
    .clear           (clear_q),
    .latch           (latch_q),
    .good_latched    (good_latched),
    .bad_latched     (bad_latched),
    .lost_latched    (lost_latched)
  );

endmodule
