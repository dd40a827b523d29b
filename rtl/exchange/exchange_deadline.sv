// ============================================================================
// exchange_deadline.sv : deadline flags of the event ring, in accept order
// ============================================================================
// Entries reach a deadline in accept order, so one scan pointer with one
// comparator serves the whole ring. scan_time is the accept time of
// scan_entry.

module exchange_deadline #(
  parameter int TIME_BITS = 17
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 alloc,
  input  logic [4:0]           tail,
  input  logic [TIME_BITS-1:0] now,
  input  logic [15:0]          limit,
  output logic [3:0]           scan_entry,
  input  logic [TIME_BITS-1:0] scan_time,
  output logic [15:0]          due
);

  // Each look takes three cycles: the accept time is registered, then the
  // comparison, then the flag is set. Deadlines are late by at most three
  // cycles.
  logic [4:0]           scan;
  logic [TIME_BITS-1:0] since;
  logic [1:0]           phase;
  logic                 looked, reached, overrun;

  assign scan_entry = scan[3:0];
  assign overrun    = scan[3:0] == tail[3:0] && scan[4] != tail[4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan    <= '0;
      due     <= '0;
      since   <= '0;
      phase   <= '0;
      looked  <= 1'b0;
      reached <= 1'b0;
    end else if (clear) begin
      scan    <= '0;
      due     <= '0;
      phase   <= '0;
      looked  <= 1'b0;
      reached <= 1'b0;
    end else begin
      if (alloc) due[tail[3:0]] <= 1'b0;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      // an entry accepted after its time was read is looked at again
      case (phase)
        2'd0: begin
          since  <= scan_time;
          looked <= scan != tail;
        end
        2'd1:    reached <= now - since >= TIME_BITS'(limit);
        default: ;
      endcase

      if (alloc && overrun) begin
        scan  <= scan + 5'd1;
        phase <= '0;
      end else if (phase == 2'd2 && looked && reached) begin
        due[scan[3:0]] <= 1'b1;
        scan           <= scan + 5'd1;
      end
    end
  end

endmodule
