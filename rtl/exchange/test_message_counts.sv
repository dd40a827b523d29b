// ============================================================================
// test_message_counts.sv : good, bad and lost test messages of one input
// ============================================================================

module test_message_counts (
  input  logic        clk,
  input  logic        rst,
  input  logic        locked,
  input  logic        good_test,
  input  logic [11:0] sequence_number,
  input  logic        good_other,
  input  logic        bad,
  input  logic        clear,
  input  logic        latch,
  output logic [47:0] good_latched,
  output logic [47:0] bad_latched,
  output logic [47:0] lost_latched
);

  logic [47:0] good_count, bad_count, lost_count;
  logic [11:0] expected_sequence;
  logic        expected_valid;
  logic [11:0] bad_since_good;

  // ==========================================================================
  // Sequence check
  // ==========================================================================
  // A message in the cycle of a clear is counted from the cleared state, so
  // its loss is taken without the bad messages counted before the clear.
  logic        checking, bad_counted;
  logic [11:0] bad_before, gap;
  logic [12:0] excess;
  logic [11:0] lost_step;

  assign checking    = expected_valid && locked;
  assign bad_counted = bad && checking;
  assign bad_before  = clear ? '0 : bad_since_good;
  assign gap         = sequence_number - expected_sequence;
  assign excess      = {1'b0, gap} - {1'b0, bad_before};
  assign lost_step   = (good_test && checking && !excess[12]) ? excess[11:0] : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expected_sequence <= '0;
      expected_valid    <= 1'b0;
      bad_since_good    <= '0;
    end else begin
      expected_valid <= locked && (good_test || (expected_valid && !good_other));
      if (good_test) expected_sequence <= sequence_number + 12'd1;

      // saturates at the largest gap, which leaves every loss exact
      if (good_test)        bad_since_good <= '0;
      else if (bad_counted) bad_since_good <= bad_before + 12'(bad_before != '1);
      else                  bad_since_good <= bad_before;
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================
  // The loss of a message is added a cycle later, to keep the sequence check
  // and the 48-bit carry out of one cycle. The lost count is therefore
  // lost_count + lost_pending wherever it is seen, also by the latch, so the
  // counts behave as if the loss were added at once.
  logic [11:0] lost_pending;
  logic [47:0] lost_total;

  assign lost_total = lost_count + 48'(lost_pending);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good_count   <= '0;
      bad_count    <= '0;
      lost_count   <= '0;
      lost_pending <= '0;
    end else begin
      good_count   <= (clear ? '0 : good_count) + 48'(good_test);
      bad_count    <= (clear ? '0 : bad_count)  + 48'(bad_counted);
      lost_count   <= clear ? '0 : lost_total;
      lost_pending <= lost_step;
    end
  end

  // ==========================================================================
  // Latch
  // ==========================================================================
  // takes the counts before the updates and the clear of its own cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good_latched <= '0;
      bad_latched  <= '0;
      lost_latched <= '0;
    end else if (latch) begin
      good_latched <= good_count;
      bad_latched  <= bad_count;
      lost_latched <= lost_total;
    end
  end

endmodule
