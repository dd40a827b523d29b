// ============================================================================
// crc32_word.sv : CRC-32 of IEEE 802.3, one 16-bit word per step
// ============================================================================
// The register is kept reflected, as in zlib, starting at 0xFFFFFFFF. The
// high byte of the word goes first. The CRC of a message is ~crc.

module crc32_word (
  input  logic [31:0] crc,
  input  logic [15:0] data,
  output logic [31:0] next
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  function automatic logic [31:0] advance(input logic [31:0] state_in, input logic [15:0] value);
    logic [31:0] state;
    logic [15:0] bits_in_order;
    logic        feedback;
    state         = state_in;
    bits_in_order = {value[7:0], value[15:8]};
    for (int i = 0; i < 16; i++) begin
      feedback = state[0] ^ bits_in_order[i];
      state    = (state >> 1) ^ (feedback ? POLY_REFLECTED : 32'h0);
    end
    return state;
  endfunction

  assign next = advance(crc, data);

endmodule
