// ============================================================================
// exchange_deadline.sv : deadline pointers of the event ring
// ============================================================================
// Entries reach each deadline in accept order, so every kind of deadline
// needs only a pointer to its oldest entry not yet due. Every entry before
// the pointer is due. One comparator visits the kinds in turn, and
// scan_time and scan_time_us are the accept times of scan_entry.

module exchange_deadline #(
  parameter int               TIME_BITS = 17,
  parameter int               KINDS     = 4,
  parameter logic [KINDS-1:0] SLOW      = '0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        alloc,
  input  logic [4:0]                  tail,
  input  logic [TIME_BITS-1:0]        now,
  input  logic [TIME_BITS-1:0]        now_us,
  input  logic [KINDS-1:0][15:0]      limit,
  output logic [3:0]                  scan_entry,
  input  logic [TIME_BITS-1:0]        scan_time,
  input  logic [TIME_BITS-1:0]        scan_time_us,
  output logic [KINDS-1:0][4:0]       scan
);

  localparam int KIND_BITS = $clog2(KINDS);

  // Each kind is looked at every KINDS cycles. A look reads the accept time,
  // takes the time since it a cycle later, compares it in the third cycle
  // and moves the pointer in the fourth. The kinds start a cycle early after
  // a reset or a resync, and the time since is taken as it will be a cycle
  // later, so every pointer moves in the same cycle as it did with the
  // compare in the second cycle and the deadline counts stay as measured.
  // SLOW kinds count on the microsecond time base.
  logic [KIND_BITS-1:0] kind, read_kind, span_kind, test_kind;
  logic [4:0]           read_pointer, span_pointer, test_pointer;
  logic                 read_open, span_open, reached;
  logic [TIME_BITS-1:0] since, elapsed, now_ahead;
  logic [4:0]           pointer [KINDS];
  logic [4:0]           looked;

  assign looked     = pointer[kind];
  assign scan_entry = looked[3:0];

  for (genvar k = 0; k < KINDS; k++) begin : g_scan
    assign scan[k] = pointer[k];
  end

  // now + 1, from the same reset as now
  always_ff @(posedge clk or posedge rst) begin
    if (rst) now_ahead <= TIME_BITS'(1);
    else     now_ahead <= now + TIME_BITS'(2);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kind         <= KIND_BITS'(1 % KINDS);
      read_kind    <= '0;
      read_pointer <= '0;
      read_open    <= 1'b0;
      since        <= '0;
      span_kind    <= '0;
      span_pointer <= '0;
      span_open    <= 1'b0;
      elapsed      <= '0;
      test_kind    <= '0;
      test_pointer <= '0;
      reached      <= 1'b0;
      for (int k = 0; k < KINDS; k++) pointer[k] <= '0;
    end else if (clear) begin
      kind      <= KIND_BITS'(1 % KINDS);
      read_open <= 1'b0;
      span_open <= 1'b0;
      reached   <= 1'b0;
      for (int k = 0; k < KINDS; k++) pointer[k] <= '0;
    end else begin
      kind <= (kind == KIND_BITS'(KINDS - 1)) ? '0 : kind + 1'b1;

      // look
      read_kind    <= kind;
      read_pointer <= looked;
      read_open    <= looked != tail;
      since        <= SLOW[kind] ? scan_time_us : scan_time;

      // time since the accept, as it will be in the next cycle
      span_kind    <= read_kind;
      span_pointer <= read_pointer;
      span_open    <= read_open;
      elapsed      <= (SLOW[read_kind] ? now_us : now_ahead) - since;

      // compare
      test_kind    <= span_kind;
      test_pointer <= span_pointer;
      reached      <= span_open && elapsed >= TIME_BITS'(limit[span_kind]);

      // An entry overwritten by an accept is passed over. A look that the
      // pointer has left in the meantime is dropped.
      for (int k = 0; k < KINDS; k++) begin
        if (alloc && pointer[k] == {!tail[4], tail[3:0]})
          pointer[k] <= pointer[k] + 5'd1;
        else if (reached && test_kind == KIND_BITS'(k) && pointer[k] == test_pointer)
          pointer[k] <= pointer[k] + 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && now_ahead != now + TIME_BITS'(1))
      $error("exchange_deadline: time ahead is not a cycle ahead");
  end
`endif

endmodule
