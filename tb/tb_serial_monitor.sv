// ============================================================================
// tb_serial_monitor.sv : 240 Mb/s lane receiver and message checker
// ============================================================================

module tb_serial_monitor
  import tb_pkg::*;
#(
  parameter string NAME   = "nbr_n",
  parameter real   BIT_PS = 25000.0 / 6.0
) (
  input  logic serial,
  input  logic checking,        // code errors count from here on
  input  logic tolerate,        // inside a reset window
  input  int   dump_fd,
  output int   messages,
  output longint last_message_ps,
  output logic busy
);

  // ==========================================================================
  // Decode table
  // ==========================================================================
  logic [1:0] code_valid [1024];     // bit 0 for negative, 1 for positive disparity
  logic [8:0] code_value [1024];     // {k, byte}

  localparam logic [12*8-1:0] K_BYTES = {8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                          8'hF7, 8'hFB, 8'hFD, 8'hFE};

  initial begin
    logic [10:0] result;
    logic [1:0]  valid;
    logic [7:0]  value;
    for (int i = 0; i < 1024; i++) begin
      code_valid[i] = 2'b00;
      code_value[i] = 9'h0;
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int d = 0; d < 256 + 12; d++) begin
        value  = d < 256 ? d[7:0] : K_BYTES[8 * (d - 256) +: 8];
        result = encode_char(value, d >= 256, rd[0]);
        valid  = code_valid[result[9:0]];
        valid[rd] = 1'b1;
        code_valid[result[9:0]] = valid;
        code_value[result[9:0]] = {d >= 256, value};
      end
    end
  end

  // ==========================================================================
  // Bit recovery
  // ==========================================================================
  // The line is read on its transitions: the time since the last one, in bit
  // periods, gives the number of bits of the old level. A quiet line longer
  // than a few characters drops the alignment.
  longint last_edge = 0;
  logic   last_level = 1'b0;
  logic   aligned = 1'b0;
  logic [9:0] shift = '0;
  int     char_bits = 0;
  logic   word_half = 1'b0;
  logic [8:0] high_char;
  logic   high_error;
  logic   disparity = 1'b0;
  int     realigns = 0;
  int     line_errors = 0;
  logic        in_message = 1'b0;
  logic        message_bad;
  logic [15:0] words [$];
  longint      message_start;
  longint      body_start;

  // idle words since the last EOF, -1 until one is seen aligned, and the
  // lane words of the message from its SOF to its EOF, stalls included
  int          idle_run = -1;
  int          gap_before = -1;
  int          lane_words = 0;

  always @(serial) begin
    longint now;
    longint count;
    now = $time;
    count = longint'(real'(now - last_edge) / BIT_PS);
    if (count > 40) begin
      lose_alignment("quiet line");
    end else begin
      for (longint i = 0; i < count; i++) push_bit(last_level);
    end
    last_edge  = now;
    last_level = serial;
  end

  task automatic lose_alignment(input string why);
    if (aligned && in_message) message_error($sformatf("alignment lost (%s)", why));
    aligned = 1'b0;
    in_message = 1'b0;
    idle_run = -1;
  endtask

  task automatic push_bit(input logic value);
    shift = {shift[8:0], value};
    char_bits++;
    if (shift[6:0] == 7'b0011111 || shift[6:0] == 7'b1100000) begin
      if (aligned && char_bits != 7) begin
        realigns++;
        report_line_error($sformatf("comma at a new bit position (%0d)", char_bits));
        if (in_message) message_error("realigned inside a message");
      end
      aligned   = 1'b1;
      char_bits = 7;
      word_half = 1'b0;
    end
    if (aligned && char_bits == 10) begin
      char_bits = 0;
      take_char(shift);
    end
  endtask

  // ==========================================================================
  // Characters and words
  // ==========================================================================
  task automatic take_char(input logic [9:0] code);
    logic       error;
    int         ones;
    logic [1:0] valid;
    logic [8:0] value;
    error = 1'b0;
    valid = code_valid[code];
    value = code_value[code];
    if (valid == 2'b00) begin
      error = 1'b1;
      report_line_error($sformatf("invalid code %b", code));
    end else if (!valid[disparity]) begin
      error = 1'b1;
      report_line_error($sformatf("disparity error on code %b", code));
    end

    // running disparity per sub-block
    ones = count_ones({4'b0, code[9:4]});
    if (ones != 3) disparity = ones > 3;
    else if (code[9:4] == 6'b000111) disparity = 1'b1;
    else if (code[9:4] == 6'b111000) disparity = 1'b0;
    ones = count_ones({6'b0, code[3:0]});
    if (ones != 2) disparity = ones > 2;
    else if (code[3:0] == 4'b0011) disparity = 1'b1;
    else if (code[3:0] == 4'b1100) disparity = 1'b0;

    if (!word_half) begin
      high_char  = value;
      high_error = error;
      word_half  = 1'b1;
    end else begin
      word_half = 1'b0;
      take_word(high_char[8], value[8], {high_char[7:0], value[7:0]}, high_error || error);
    end
  endtask

  // ==========================================================================
  // Messages
  // ==========================================================================
  assign busy = in_message;

  // configuration messages, kept apart from the event messages
  int     config_messages = 0;
  longint config_start_ps = -1;

  // test messages, listed apart from both
  int     test_messages = 0;

  initial begin
    messages = 0;
    last_message_ps = 0;
  end

  task automatic report_line_error(input string what);
    line_errors++;
    if (checking && !tolerate)
      $display("%0t ERROR %s: %s", $time, NAME, what);
    else
      $display("%0t NOTE %s: %s (not counted)", $time, NAME, what);
  endtask

  task automatic message_error(input string what);
    if (checking && !tolerate)
      $display("%0t ERROR %s: message dropped, %s", $time, NAME, what);
    else
      $display("%0t NOTE %s: message dropped, %s (not counted)", $time, NAME, what);
    message_bad = 1'b1;
  endtask

  task automatic take_word(input logic k_high, input logic k_low, input logic [15:0] word,
                           input logic error);
    if (error && in_message) message_error("code error");

    if (k_high && k_low && word == 16'hF7FB) begin
      if (in_message) message_error("SOF inside a message");
      gap_before    = in_message ? -1 : idle_run;
      lane_words    = 1;
      in_message    = 1'b1;
      message_bad   = 1'b0;
      message_start = $time;
      words.delete();
    end else if (k_high && k_low && word == 16'hFDF7) begin
      if (!in_message) report_line_error("EOF outside a message");
      else begin
        lane_words++;
        finish_message();
      end
      in_message = 1'b0;
      idle_run = 0;
    end else if (k_high && !k_low && word == 16'hBC50) begin
      // idle, a stall when inside a message
      if (in_message) lane_words++;
      else if (idle_run >= 0) idle_run++;
    end else if (k_high || k_low) begin
      idle_run = -1;
      if (in_message) begin
        message_error($sformatf("control word %h inside a message", word));
        in_message = 1'b0;
      end else if (!error) begin
        report_line_error($sformatf("unknown control word %h", word));
      end
    end else begin
      if (in_message) begin
        // the tag may leave ahead of the body, so the body starts after it
        if (words.size() == 1) body_start = $time;
        words.push_back(word);
        lane_words++;
      end else begin
        idle_run = -1;
        if (!error) report_line_error($sformatf("data word %h outside a message", word));
      end
    end
  endtask

  // words between SOF and EOF ahead of the CRC, the tag included
  function automatic int payload_words(input logic [3:0] kind);
    case (kind)
      4'h1:    return 254;
      4'h2:    return 6;
      4'h3:    return 5;
      4'h4:    return 3;
      4'h5:    return 5;
      4'h6:    return 5;
      4'h7:    return 6;
      4'h8:    return 3;
      4'h9:    return 6;
      default: return -1;
    endcase
  endfunction

  task automatic finish_message();
    logic [31:0] crc;
    logic [31:0] sent;
    logic [15:0] word;
    logic        short_crc;
    int n;
    int body;
    string line;
    n = words.size();
    if (message_bad) return;
    if (n < 2) begin
      message_error($sformatf("only %0d words", n));
      return;
    end
    word = words[0];
    short_crc = crc16_type(word[15:12]);
    body = short_crc ? n - 1 : n - 2;
    if (body < 1) begin
      message_error($sformatf("only %0d words", n));
      return;
    end

    // CRC-16 sent as is, CRC-32 inverted
    crc = short_crc ? 32'h0000FFFF : 32'hFFFFFFFF;
    for (int i = 0; i < body; i++) begin
      word = words[i];
      if (short_crc) begin
        crc[15:0] = crc16_byte(crc[15:0], word[15:8]);
        crc[15:0] = crc16_byte(crc[15:0], word[7:0]);
      end else begin
        crc = crc32_byte(crc, word[15:8]);
        crc = crc32_byte(crc, word[7:0]);
      end
    end
    if (short_crc) sent = {16'b0, words[n-1]};
    else begin
      crc  = ~crc;
      sent = {words[n-2], words[n-1]};
    end
    if (crc != sent) begin
      message_error($sformatf("CRC %h, expected %h", sent, crc));
      return;
    end
    word = words[0];
    if (body != payload_words(word[15:12])) begin
      message_error($sformatf("type %h with %0d payload words", word[15:12], body));
      return;
    end

    // a test message carries its gap and length on the lane, for the judge
    if (word[15:12] == 4'h7) begin
      line = $sformatf("test %s %0d", NAME, word[11:0]);
      for (int i = 0; i < n; i++) line = {line, $sformatf(" %h", words[i])};
      $fdisplay(dump_fd, "%s # %0d ps gap %0d words %0d", line, message_start, gap_before, lane_words);
      test_messages++;
      last_message_ps = $time;
      return;
    end

    line = $sformatf("%s %s %0d", word[15:12] == 4'h6 ? "config" : "neighbor", NAME, word[11:0]);
    for (int i = 0; i < body; i++) line = {line, $sformatf(" %h", words[i])};
    $fdisplay(dump_fd, "%s # %0d ps body %0d ps", line, message_start, body_start);
    if (word[15:12] == 4'h6) begin
      config_messages++;
      config_start_ps = message_start;
    end else begin
      messages++;
      last_message_ps = $time;
    end
  endtask

endmodule
