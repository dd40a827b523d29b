// ============================================================================
// test_message_source.sv : tag and PRBS-31 payload of neighbor test messages
// ============================================================================

module test_message_source (
  input  logic             clk,
  input  logic             rst,
  input  logic             take,
  output logic [15:0]      tag,
  output logic [4:0][15:0] payload
);

  // b[31] to b[110] of the generator seeded with all ones
  localparam logic [79:0] FIRST_PAYLOAD = {16'h0000, 16'h00FC, 16'h0000, 16'h000E, 16'h0000};

  logic [11:0]      sequence_number;
  logic [79:0]      stream_next;
  logic [4:0][15:0] payload_next;

  // Bits 11 to 0 do not enter the step, which needs 31 bits of state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0]      stream;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag = {4'h7, sequence_number};

  // Bit order on the lane
  // stream[k] is the k-th payload bit sent, from bit 15 of word 0 on.
  for (genvar w = 0; w < 5; w++) begin : g_word
    for (genvar j = 0; j < 16; j++) begin : g_bit
      assign stream[16*w + j]        = payload[w][15 - j];
      assign payload_next[w][15 - j] = stream_next[16*w + j];
    end
  end

  // Step of 80 bits
  // The squared and fourth-power polynomials, x^62 + x^56 + 1 and
  // x^124 + x^112 + 1, give every bit of the next message as the XOR of two
  // bits of the current one, so the step is a single LUT level.
  for (genvar i = 0; i < 80; i++) begin : g_step
    if (i < 56) begin : g_square
      assign stream_next[i] = stream[i + 18] ^ stream[i + 24];
    end else begin : g_fourth
      assign stream_next[i] = stream[i - 44] ^ stream[i - 32];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sequence_number <= '0;
      payload         <= FIRST_PAYLOAD;
    end else if (take) begin
      sequence_number <= sequence_number + 12'd1;
      payload         <= payload_next;
    end
  end

endmodule
