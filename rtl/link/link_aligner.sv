// ============================================================================
// link_aligner.sv : comma alignment and 10-bit character gearbox
// ============================================================================
// bits[0] is the earliest bit of each cycle. While realign is high, a comma
// found at any bit position becomes the new character boundary.

module link_aligner #(
  parameter int BITS = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] bits,
  input  logic            realign,
  output logic            code_valid,
  output logic [9:0]      code,
  output logic            comma
);

  localparam int HISTORY = BITS + 9;

  // ==========================================================================
  // Bit history, newest bit in bit 0
  // ==========================================================================
  // Window i is the character whose last bit j is history[i], so its first
  // bit a is history[i + 9].
  logic [HISTORY-1:0] history;
  logic [BITS-1:0]    newest;

  always_comb begin
    for (int i = 0; i < BITS; i++) newest[i] = bits[BITS - 1 - i];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) history <= '0;
    else     history <= {history[HISTORY-BITS-1:0], newest};
  end

  // ==========================================================================
  // Comma search, one cycle behind the history
  // ==========================================================================
  logic [HISTORY-1:0] held;
  logic [BITS-1:0]    comma_at;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held     <= '0;
      comma_at <= '0;
    end else begin
      held <= history;
      for (int i = 0; i < BITS; i++)
        comma_at[i] <= (history[i+9 -: 7] == 7'b0011111) || (history[i+9 -: 7] == 7'b1100000);
    end
  end

  // ==========================================================================
  // Character boundary
  // ==========================================================================
  // filled counts the bits after the last boundary before this cycle's bits.
  // A boundary falls in this cycle's bits when filled + BITS reaches ten.
  localparam int SELECT_BITS = (BITS > 1) ? $clog2(BITS) : 1;
  localparam int INDEX_BITS  = $clog2(HISTORY);

  logic [3:0]             filled, total;
  logic                   found, due;
  logic [SELECT_BITS-1:0] found_at, due_at;

  always_comb begin
    found    = 1'b0;
    found_at = '0;
    for (int i = 0; i < BITS; i++) begin
      if (comma_at[i]) begin
        found    = 1'b1;
        found_at = SELECT_BITS'(i);
      end
    end
    total  = filled + 4'(BITS);
    due    = (total >= 4'd10);
    due_at = SELECT_BITS'(total - 4'd10);
  end

  logic [SELECT_BITS-1:0] select;

  assign select = (realign && found) ? found_at : due_at;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      filled     <= '0;
      code_valid <= 1'b0;
      code       <= '0;
      comma      <= 1'b0;
    end else begin
      code_valid <= (realign && found) || due;
      code       <= held[INDEX_BITS'(select) +: 10];
      comma      <= comma_at[select];
      if ((realign && found) || due) filled <= 4'(select);
      else                           filled <= total;
    end
  end

endmodule
