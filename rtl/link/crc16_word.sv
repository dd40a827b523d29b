// ============================================================================
// crc16_word.sv : CRC-16/CCITT-FALSE, one 16-bit word per step
// ============================================================================
// Polynomial 0x1021, not reflected, no final XOR, starting at 0xFFFF. The
// high byte of the word goes first. Folding in the CRC word of a good
// message leaves zero.

module crc16_word (
  input  logic [15:0] crc,
  input  logic [15:0] data,
  output logic [15:0] next
);

  localparam logic [15:0] POLY = 16'h1021;

  function automatic logic [15:0] advance(input logic [15:0] state_in, input logic [15:0] value);
    logic [15:0] state;
    logic        feedback;
    state = state_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = state[15] ^ value[i];
      state    = {state[14:0], 1'b0} ^ (feedback ? POLY : 16'h0);
    end
    return state;
  endfunction

  assign next = advance(crc, data);

endmodule
