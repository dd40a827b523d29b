// ============================================================================
// msg_rx.sv : message receiver for the testbenches
// ============================================================================
// Payload words leave behind the lane by the length of the CRC, so the CRC
// words are never shown as payload. A message whose tag type has its bit
// set in CRC16_TYPES ends in one CRC-16 word, sent as is, and any other in
// two CRC-32 words. msg_end closes every message that was started, with
// msg_good set only for a message that passed every check.

module msg_rx #(
  parameter int          MAX_WORDS = 6,
  parameter logic [15:0] CRC16_TYPES = '0,
  localparam int COUNT_BITS = $clog2(MAX_WORDS + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  word_valid,
  input  logic [15:0]           word,
  input  logic [1:0]            kflag,
  input  logic                  code_error,
  input  logic                  locked,
  output logic                  payload_valid,
  output logic                  payload_start,
  output logic [15:0]           payload,
  output logic                  msg_end,
  output logic                  msg_good,
  output logic [COUNT_BITS-1:0] msg_words
);

  import srp_pkg::*;

  // ==========================================================================
  // Word classes
  // ==========================================================================
  logic is_sof, is_eof, is_data, is_idle;

  assign is_sof  = (word == WORD_SOF) && (kflag == KFLAG_SOF) && !code_error;
  assign is_eof  = (word == WORD_EOF) && (kflag == KFLAG_EOF) && !code_error;
  assign is_data = (kflag == 2'b00) || code_error;
  assign is_idle = (word == WORD_IDLE) && (kflag == KFLAG_IDLE) && !code_error;

  // ==========================================================================
  // CRC-16/CCITT-FALSE, one word, high byte first
  // ==========================================================================
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] data);
    crc = crc ^ data;
    for (int i = 0; i < 16; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // ==========================================================================
  // Message state
  // ==========================================================================
  // held[0] is the older of the words that may still turn out to be CRC. A
  // message with a CRC-16 holds one word back, in held[1].
  logic                  in_message, damaged, short_crc;
  logic [1:0]            held_count;
  logic [15:0]           held [2];
  logic [COUNT_BITS-1:0] count;
  logic [31:0]           crc, crc_next;
  logic [15:0]           crc16;
  logic [1:0]            depth;

  crc32_word u_crc (
    .crc  (crc),
    .data (held[0]),
    .next (crc_next)
  );

  assign depth = short_crc ? 2'd1 : 2'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_message    <= 1'b0;
      damaged       <= 1'b0;
      short_crc     <= 1'b0;
      held_count    <= '0;
      held[0]       <= '0;
      held[1]       <= '0;
      count         <= '0;
      crc           <= '1;
      crc16         <= '1;
      payload_valid <= 1'b0;
      payload_start <= 1'b0;
      payload       <= '0;
      msg_end       <= 1'b0;
      msg_good      <= 1'b0;
      msg_words     <= '0;
    end else begin
      payload_valid <= 1'b0;
      payload_start <= 1'b0;
      msg_end       <= 1'b0;
      msg_good      <= 1'b0;

      if (in_message && !locked) begin
        // lane lost in the middle
        in_message <= 1'b0;
        msg_end    <= 1'b1;
        msg_words  <= count;
      end else if (word_valid && !is_idle) begin
        // an idle inside a message is a stall of the sender
        if (is_sof) begin
          if (in_message) begin
            msg_end   <= 1'b1;
            msg_words <= count;
          end
          in_message <= 1'b1;
          damaged    <= 1'b0;
          short_crc  <= 1'b0;
          held_count <= '0;
          count      <= '0;
          crc        <= '1;
          crc16      <= '1;
        end else if (in_message && is_eof) begin
          in_message <= 1'b0;
          msg_end    <= 1'b1;
          msg_words  <= count;
          msg_good   <= !damaged && held_count == depth && count != '0 &&
                        (short_crc ? crc16 == held[1] : ~crc == {held[0], held[1]});
        end else if (in_message && !is_data) begin
          // stray control word inside a message
          in_message <= 1'b0;
          msg_end    <= 1'b1;
          msg_words  <= count;
        end else if (in_message) begin
          if (code_error) damaged <= 1'b1;
          if (held_count == '0) short_crc <= CRC16_TYPES[word[15:12]];
          held[0] <= held[1];
          held[1] <= word;
          if (held_count != depth) begin
            held_count <= held_count + 2'd1;
          end else if (count == COUNT_BITS'(MAX_WORDS)) begin
            // longer than any message of this lane
            in_message <= 1'b0;
            msg_end    <= 1'b1;
            msg_words  <= count;
          end else begin
            payload_valid <= 1'b1;
            payload_start <= (count == '0);
            payload       <= short_crc ? held[1] : held[0];
            count         <= count + 1'b1;
            crc           <= crc_next;
            crc16         <= crc16_word(crc16, held[1]);
          end
        end
      end
    end
  end

endmodule
