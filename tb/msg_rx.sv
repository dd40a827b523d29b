// ============================================================================
// msg_rx.sv : message receiver for the testbenches
// ============================================================================
// Payload words leave two words behind the lane, so the two CRC words are
// never shown as payload. msg_end closes every message that was started,
// with msg_good set only for a message that passed every check.

module msg_rx #(
  parameter int MAX_WORDS = 6,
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
  // Message state
  // ==========================================================================
  // held[0] is the older of the two words that may still turn out to be CRC.
  logic                  in_message, damaged;
  logic [1:0]            held_count;
  logic [15:0]           held [2];
  logic [COUNT_BITS-1:0] count;
  logic [31:0]           crc, crc_next;

  crc32_word u_crc (
    .crc  (crc),
    .data (held[0]),
    .next (crc_next)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_message    <= 1'b0;
      damaged       <= 1'b0;
      held_count    <= '0;
      held[0]       <= '0;
      held[1]       <= '0;
      count         <= '0;
      crc           <= '1;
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
          held_count <= '0;
          count      <= '0;
          crc        <= '1;
        end else if (in_message && is_eof) begin
          in_message <= 1'b0;
          msg_end    <= 1'b1;
          msg_words  <= count;
          msg_good   <= !damaged && held_count == 2'd2 && count != '0 &&
                        ~crc == {held[0], held[1]};
        end else if (in_message && !is_data) begin
          // stray control word inside a message
          in_message <= 1'b0;
          msg_end    <= 1'b1;
          msg_words  <= count;
        end else if (in_message) begin
          if (code_error) damaged <= 1'b1;
          held[0] <= held[1];
          held[1] <= word;
          if (held_count != 2'd2) begin
            held_count <= held_count + 2'd1;
          end else if (count == COUNT_BITS'(MAX_WORDS)) begin
            // longer than any message of this lane
            in_message <= 1'b0;
            msg_end    <= 1'b1;
            msg_words  <= count;
          end else begin
            payload_valid <= 1'b1;
            payload_start <= (count == '0);
            payload       <= held[0];
            count         <= count + 1'b1;
            crc           <= crc_next;
          end
        end
      end
    end
  end

endmodule
