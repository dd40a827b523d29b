// ============================================================================
// exchange_framer.sv : 240 Mb/s lane receiver and message framer
// ============================================================================
// Every lane has a framer of its own, so a word is taken in the cycle the
// lane delivers it and a message ends in the cycle of its EOF. Word k of a
// message is kept at index k, the tag first, and holds until word k of the
// next message arrives, at least k + 2 words after the EOF.

module exchange_framer
  import srp_pkg::*;
#(
  parameter logic CRC32       = 1'b0,   // two CRC-32 words, else one CRC-16 word
  parameter int   KEEP_WORDS  = 6,
  parameter int   MAX_WORDS   = 7,      // a longer message is closed as it grows
  parameter int   DWELL_CHARS = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        pin,
  output logic                        locked,

  output logic                        msg_end,
  output logic                        msg_eof,      // ended by its EOF, no character error
  output logic                        msg_crc_ok,   // held CRC check, valid at msg_end
  output logic [3:0]                  msg_words,    // words between SOF and EOF
  output logic [KEEP_WORDS-1:0][15:0] words,
  output logic                        tag_taken,
  output logic                        idle_run,     // two idle words or more before the SOF

  output logic                        scan_char_valid,   // to the shared scan
  output logic                        scan_char_error,
  output logic                        scan_char_comma,
  input  logic                        scan_active,       // from the shared scan
  input  logic                        scan_loadn,
  input  logic                        scan_move,
  output logic                        record_valid,
  output train_record_t               record,
  output logic                        char_code_error,
  output logic                        char_disparity_error
);

  // ==========================================================================
  // Lane
  // ==========================================================================
  logic        word_valid, code_error, is_sof, is_eof, is_idle, is_data;
  logic [15:0] word;
  logic [1:0]  kflag;

  link_rx_x1 #(
    .DWELL_CHARS   (DWELL_CHARS),
    .INTERNAL_SCAN (1'b0)
  ) u_link (
    .clk                  (clk),
    .rst                  (rst),
    .pin                  (pin),
    .word_valid           (word_valid),
    .word                 (word),
    .kflag                (kflag),
    .code_error           (code_error),
    .word_idle            (is_idle),
    .word_sof             (is_sof),
    .word_eof             (is_eof),
    .locked               (locked),
    .scan_request         (1'b0),
    .scan_k               (5'd0),
    .scan_result_valid    (),
    .scan_result_tap      (),
    .scan_result_count    (),
    .scan_char_valid      (scan_char_valid),
    .scan_char_error      (scan_char_error),
    .scan_char_comma      (scan_char_comma),
    .scan_active          (scan_active),
    .scan_loadn           (scan_loadn),
    .scan_move            (scan_move),
    .record_valid         (record_valid),
    .record               (record),
    .char_code_error      (char_code_error),
    .char_disparity_error (char_disparity_error)
  );

  // The lane flags clean idle, start and end words, so a message's end is a
  // couple of LUTs from the lane's registers.
  assign is_data = (kflag == 2'b00) || code_error;

  // ==========================================================================
  // Message state
  // ==========================================================================
  // An idle inside a message is a stall of the sender. A SOF inside a
  // message, a stray control word, a lost lock or a word past MAX_WORDS ends
  // the message as bad.
  logic       in_message, damaged, crc_ok;
  logic [3:0] count;
  logic [1:0] idles;
  logic       take_data, overlong;

  assign take_data = word_valid && in_message && is_data && !overlong;
  assign overlong  = count == 4'(MAX_WORDS);
  assign tag_taken = take_data && count == '0;

  always_comb begin
    msg_end = 1'b0;
    msg_eof = 1'b0;
    if (in_message && !locked) begin
      msg_end = 1'b1;
    end else if (word_valid && in_message && !is_idle) begin
      msg_end = is_sof || is_eof || !is_data || overlong;
      msg_eof = is_eof && !damaged;
    end
  end

  assign msg_crc_ok = crc_ok;
  assign msg_words  = count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_message <= 1'b0;
      damaged    <= 1'b0;
      count      <= '0;
      idles      <= '0;
      idle_run   <= 1'b0;
    end else begin
      if (msg_end) in_message <= 1'b0;

      if (!locked) begin
        idles <= '0;
      end else if (word_valid && is_sof) begin
        in_message <= 1'b1;
        damaged    <= 1'b0;
        count      <= '0;
        idle_run   <= idles == 2'd2;
        idles      <= '0;
      end else if (take_data) begin
        count <= count + 4'd1;
        if (code_error) damaged <= 1'b1;
      end else if (word_valid && !in_message) begin
        idles <= is_idle ? idles + 2'(idles != 2'd2) : '0;
      end

      if (msg_end) idles <= '0;
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      words <= '0;
    end else begin
      for (int k = 0; k < KEEP_WORDS; k++)
        if (take_data && count == 4'(k)) words[k] <= word;
    end
  end

  // ==========================================================================
  // CRC
  // ==========================================================================
  // The check is registered a cycle after each word, far ahead of the EOF.
  if (CRC32) begin : g_crc32
    // The last two words may be the CRC, so a word is folded in only once
    // two more have followed it.
    logic [31:0] crc, crc_next;
    logic [15:0] held_first, held_second;
    logic [1:0]  held_count;

    crc32_word u_crc (
      .crc  (crc),
      .data (held_first),
      .next (crc_next)
    );

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        crc         <= '0;
        held_first  <= '0;
        held_second <= '0;
        held_count  <= '0;
        crc_ok      <= 1'b0;
      end else begin
        if (word_valid && is_sof) begin
          crc        <= '1;
          held_count <= '0;
        end else if (take_data) begin
          {held_first, held_second} <= {held_second, word};
          if (held_count != 2'd2) held_count <= held_count + 2'd1;
          else                    crc        <= crc_next;
        end
        crc_ok <= held_count == 2'd2 && ~crc == {held_first, held_second};
      end
    end
  end else begin : g_crc16
    logic [15:0] crc, crc_next;

    crc16_word u_crc (
      .crc  (crc),
      .data (word),
      .next (crc_next)
    );

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        crc    <= '0;
        crc_ok <= 1'b0;
      end else begin
        if (word_valid && is_sof) crc <= '1;
        else if (take_data)       crc <= crc_next;
        crc_ok <= crc == '0;
      end
    end
  end

endmodule
