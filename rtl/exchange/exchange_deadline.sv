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
  // compares it a cycle later and moves the pointer in the third cycle, so
  // a deadline is seen at most KINDS + 2 cycles late. SLOW kinds count on
  // the microsecond time base.
  logic [KIND_BITS-1:0] kind, read_kind, test_kind;
  logic [4:0]           read_pointer, test_pointer;
  logic                 read_open, reached;
  logic [TIME_BITS-1:0] since;
  logic [4:0]           pointer [KINDS];
  logic [4:0]           looked;

  assign looked     = pointer[kind];
  assign scan_entry = looked[3:0];

  for (genvar k = 0; k < KINDS; k++) begin : g_scan
    assign scan[k] = pointer[k];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kind         <= '0;
      read_kind    <= '0;
      read_pointer <= '0;
      read_open    <= 1'b0;
      since        <= '0;
      test_kind    <= '0;
      test_pointer <= '0;
      reached      <= 1'b0;
      for (int k = 0; k < KINDS; k++) pointer[k] <= '0;
    end else if (clear) begin
      kind      <= '0;
      read_open <= 1'b0;
      reached   <= 1'b0;
      for (int k = 0; k < KINDS; k++) pointer[k] <= '0;
    end else begin
      kind <= (kind == KIND_BITS'(KINDS - 1)) ? '0 : kind + 1'b1;

      // look
      read_kind    <= kind;
      read_pointer <= looked;
      read_open    <= looked != tail;
      since        <= SLOW[kind] ? scan_time_us : scan_time;

      // compare
      test_kind    <= read_kind;
      test_pointer <= read_pointer;
      reached      <= read_open &&
                      (SLOW[read_kind] ? now_us : now) - since >= TIME_BITS'(limit[read_kind]);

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

endmodule
