// ============================================================================
// tb_link.sv : link layer checks, 8b/10b, CRC and 240 Mb/s loopback
// ============================================================================

`timescale 1ps/1ps

module tb_link;

  import srp_pkg::*;

  int    errors = 0;
  string inject = "";
  int    seed = 1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ==========================================================================
  // 8b/10b tables
  // ==========================================================================
  logic [7:0] enc_data;
  logic       enc_k, enc_rd_in;
  wire  [9:0] enc_code;
  wire        enc_rd_out;

  link_code_8b10b u_table (
    .data (enc_data), .k (enc_k), .disparity_in (enc_rd_in),
    .code (enc_code), .disparity_out (enc_rd_out)
  );

  // characters 0..255 are data, 256..267 the control characters
  localparam int CHARS = 268;
  logic [7:0] k_values [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC,
                                8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
  logic [9:0] table_code [2][CHARS];
  logic       table_rd   [2][CHARS];

  function automatic logic [7:0] char_value(input int c);
    return (c < 256) ? 8'(c) : k_values[c - 256];
  endfunction

  function automatic int ones(input logic [9:0] code);
    return $countones(code);
  endfunction

  // longest run of equal bits in a bit string, a first
  function automatic int longest_run(input logic [19:0] bits, input int length);
    int best = 1, run = 1;
    for (int i = length - 2; i >= 0; i--) begin
      run  = (bits[i] == bits[i + 1]) ? run + 1 : 1;
      best = (run > best) ? run : best;
    end
    return best;
  endfunction

  function automatic bit has_comma_at(input logic [19:0] bits, input int offset);
    logic [6:0] window;
    window = bits[19 - offset -: 7];
    return window == 7'b0011111 || window == 7'b1100000;
  endfunction

  task automatic table_checks();
    int run_errors, comma_errors, disparity_errors;
    logic [19:0] pair;
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < CHARS; c++) begin
        enc_data  = char_value(c);
        enc_k     = (c >= 256);
        enc_rd_in = rd[0];
        #1;
        table_code[rd][c] = enc_code;
        table_rd[rd][c]   = enc_rd_out;
      end
    end

    // known characters
    check(table_code[0][256 + 5] == ((inject == "table") ? 10'b0011111001 : 10'b0011111010),
          "K28.5 at negative disparity");
    check(table_code[1][256 + 5] == 10'b1100000101, "K28.5 at positive disparity");
    check(table_code[1][8'h50] == 10'b1001000101, "D16.2 at positive disparity");
    check(table_code[0][8'hB5] == 10'b1010101010, "D21.5");
    check(table_code[0][8'h00] == 10'b1001110100, "D0.0 at negative disparity");
    check(table_code[0][256 + 8] == 10'b1110101000, "K23.7 at negative disparity");
    check(table_code[0][256 + 9] == 10'b1101101000, "K27.7 at negative disparity");
    check(table_code[0][256 + 10] == 10'b1011101000, "K29.7 at negative disparity");
    check(table_code[0][8'hF1] == 10'b1000110111, "D17.7 alternate at negative disparity");
    check(table_code[1][8'hEB] == 10'b1101001000, "D11.7 alternate at positive disparity");

    // disparity, runs and commas over every pair of characters
    disparity_errors = 0;
    run_errors       = 0;
    comma_errors     = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < CHARS; c++) begin
        int balance;
        balance = 2 * ones(table_code[rd][c]) - 10;
        if (!(balance == 0 || (rd == 0 && balance == 2) || (rd == 1 && balance == -2)))
          disparity_errors++;
        if (table_rd[rd][c] != ((balance == 0) ? rd[0] : !rd[0])) disparity_errors++;
        for (int d = 0; d < CHARS; d++) begin
          pair = {table_code[rd][c], table_code[table_rd[rd][c]][d]};
          if (longest_run(pair, 20) > 5) run_errors++;
          if (c != 256 + 7 && d != 256 + 7) begin
            for (int offset = 1; offset < 14; offset++)
              if (offset != 10 && has_comma_at(pair, offset)) comma_errors++;
            if (has_comma_at(pair, 0) != (c == 256 + 1 || c == 256 + 5)) comma_errors++;
          end
        end
      end
    end
    check(disparity_errors == 0, $sformatf("%0d characters with a wrong disparity", disparity_errors));
    check(run_errors == 0, $sformatf("%0d character pairs with runs over 5", run_errors));
    check(comma_errors == 0, $sformatf("%0d commas out of place", comma_errors));
  endtask

  // ==========================================================================
  // Decoder on every 10-bit pattern
  // ==========================================================================
  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       dec_rst = 1'b1;
  logic       dec_valid = 1'b0;
  logic [9:0] dec_code = '0;
  wire        dec_out_valid, dec_k, dec_comma, dec_code_error, dec_disparity_error;
  wire  [7:0] dec_data;
  wire  [9:0] dec_table_code;
  wire [12:0] dec_table_entry;

  always #4167 clk = ~clk;

  link_decode_table u_decode_table (
    .clk (clk), .rst (1'b0), .code_a (dec_table_code), .entry_a (dec_table_entry), .code_b (10'd0), .entry_b ()
  );

  link_decoder u_decoder (
    .clk (clk), .rst (dec_rst), .code_valid (dec_valid), .code (dec_code), .comma (1'b0),
    .table_code (dec_table_code), .table_entry (dec_table_entry),
    .char_valid (dec_out_valid), .char_data (dec_data), .char_k (dec_k), .char_comma (dec_comma),
    .code_error (dec_code_error), .disparity_error (dec_disparity_error)
  );

  logic last_code_error, last_disparity_error;

  task automatic decode_one(input logic [9:0] code, output logic good, output logic [8:0] value);
    @(negedge clk);
    dec_valid = 1'b1;
    dec_code  = code;
    @(negedge clk);
    dec_valid = 1'b0;
    while (!dec_out_valid) @(negedge clk);
    good  = !dec_code_error && !dec_disparity_error;
    value = {dec_k, dec_data};
    last_code_error      = dec_code_error;
    last_disparity_error = dec_disparity_error;
  endtask

  task automatic decoder_checks();
    int   accepted [2];
    int   wrong_value, wrong_class;
    logic good;
    logic [8:0] value;
    accepted[0] = 0;
    accepted[1] = 0;
    wrong_value = 0;
    wrong_class = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int pattern = 0; pattern < 1024; pattern++) begin
        @(negedge clk) dec_rst = 1'b1;
        @(negedge clk) dec_rst = 1'b0;
        if (rd == 1) decode_one(table_code[0][256 + 5], good, value);
        decode_one(10'(pattern), good, value);
        begin
          bit here, other;
          here  = 1'b0;
          other = 1'b0;
          for (int c = 0; c < CHARS; c++) begin
            if (table_code[rd][c] == 10'(pattern))     here  = 1'b1;
            if (table_code[1 - rd][c] == 10'(pattern)) other = 1'b1;
          end
          if (last_code_error != (!here && !other) || last_disparity_error != (!here && other))
            wrong_class++;
        end
        if (good) begin
          int found;
          accepted[rd]++;
          found = -1;
          for (int c = 0; c < CHARS; c++)
            if (table_code[rd][c] == 10'(pattern)) found = c;
          if (found < 0 || value != {found >= 256, char_value(found)} ^ (inject == "decode_value"))
            wrong_value++;
        end
      end
    end
    check(accepted[0] == CHARS, $sformatf("%0d codes accepted at negative disparity", accepted[0]));
    check(accepted[1] == CHARS, $sformatf("%0d codes accepted at positive disparity", accepted[1]));
    check(wrong_value == 0, $sformatf("%0d codes decoded to the wrong value", wrong_value));
    check(wrong_class == 0, $sformatf("%0d codes with the wrong error class", wrong_class));
  endtask

  // ==========================================================================
  // CRC
  // ==========================================================================
  logic [31:0] crc_in;
  logic [15:0] crc_data;
  wire  [31:0] crc_out;

  crc32_word u_crc (.crc (crc_in), .data (crc_data), .next (crc_out));

  function automatic logic [31:0] reference_crc(input logic [15:0] words [$]);
    logic [31:0] crc = '1;
    foreach (words[w]) begin
      for (int b = 1; b >= 0; b--) begin
        logic [7:0] byte_value;
        byte_value = words[w][8*b +: 8];
        for (int i = 0; i < 8; i++) begin
          logic feedback;
          feedback = crc[0] ^ byte_value[i];
          crc = (crc >> 1) ^ (feedback ? 32'hEDB88320 : 32'h0);
        end
      end
    end
    return ~crc;
  endfunction

  task automatic crc_run(input logic [15:0] words [$], output logic [31:0] value);
    crc_in = '1;
    foreach (words[w]) begin
      crc_data = words[w];
      #1;
      crc_in = crc_out;
    end
    value = ~crc_in;
  endtask

  task automatic crc_checks();
    logic [15:0] words [$];
    logic [31:0] value;
    words = '{16'h3132, 16'h3334, 16'h3536, 16'h3738};
    crc_run(words, value);
    check(value == ((inject == "crc") ? 32'h9AE0DAAE : 32'h9AE0DAAF),
          $sformatf("CRC of \"12345678\" is %h", value));
    words = '{16'h1234, 16'hABCD};
    crc_run(words, value);
    check(value == 32'h5010D66B, $sformatf("CRC of 12 34 AB CD is %h", value));
    words = {};
    for (int i = 0; i < 254; i++) words.push_back(16'($urandom));
    crc_run(words, value);
    check(value == reference_crc(words), "CRC of 254 random words");
  endtask

  // ==========================================================================
  // Lock rule, character by character
  // ==========================================================================
  logic        lk_rst = 1'b1, lk_char = 1'b0, lk_error = 1'b0, lk_word = 1'b0;
  wire         lk_locked;

  link_lock u_lock_rule (
    .clk (clk), .rst (lk_rst), .enable (1'b1), .char_valid (lk_char), .code_error (lk_error),
    .word_valid (lk_word), .word_idle (1'b1), .word_error (1'b0),
    .locked (lk_locked)
  );

  // one character per call, a word on every second one
  bit lk_second = 1'b0;

  task automatic lock_char(input bit error);
    @(negedge clk);
    lk_char   = 1'b1;
    lk_error  = error;
    lk_word   = lk_second;
    lk_second = !lk_second;
    @(negedge clk);
    lk_char  = 1'b0;
    lk_error = 1'b0;
    lk_word  = 1'b0;
  endtask

  // errors at the given character offsets, then the lock state
  task automatic lock_errors(input int offsets [4], input bit expect_locked, input string what);
    int at = 0;
    for (int e = 0; e < 4; e++) begin
      while (at < offsets[e]) begin
        lock_char(1'b0);
        at++;
      end
      lock_char(1'b1);
      at++;
    end
    check(lk_locked == expect_locked, what);
    repeat (300) lock_char(1'b0);
  endtask

  task automatic lock_rule_checks();
    int first;
    @(negedge clk) lk_rst = 1'b0;
    first = 0;
    while (!lk_locked && first < 400) begin
      lock_char(1'b0);
      first++;
    end
    check(lk_locked && first == 256, $sformatf("lock after %0d characters, 128 clean words", first));
    lock_errors('{0, 100, 200, 300}, 1'b1, "four errors over 301 characters keep the lock");
    lock_errors('{0, 85, 170, 256}, 1'b1, "four errors over 257 characters keep the lock");
    lock_errors('{0, 1, 2, 300}, 1'b1, "three close errors keep the lock");
    lock_errors('{0, 85, 170, 255}, (inject == "lock_rule"),
                "four errors within 256 characters lose the lock");
  endtask

  // ==========================================================================
  // Trainer with every test point good
  // ==========================================================================
  // A 240 Mb/s unit interval is longer than the delay line, so a lane can
  // find no edge at all. The whole scan is then one run, and the tap must go
  // to its centre.
  logic tr_rst = 1'b1, tr_valid = 1'b0, tr_comma = 1'b0, tr_locked = 1'b0;
  wire  tr_enable, tr_loadn, tr_move;

  link_trainer #(
    .SCAN_TAPS (128), .STEP_TAPS (8), .TAP_CHARS (8), .DWELL_CHARS (16),
    .COMMA_WAIT (1024), .RETRAIN_WAIT (2048)
  ) u_clean_trainer (
    .clk (clk), .rst (tr_rst), .char_valid (tr_valid), .char_error (1'b0), .char_comma (tr_comma),
    .locked (tr_locked), .hold (1'b0), .lock_enable (tr_enable), .delay_loadn (tr_loadn),
    .delay_move (tr_move), .record_valid (), .record ()
  );

  task automatic clean_trainer_checks();
    int waited = 0;
    int moves = 0;
    @(negedge clk) tr_rst = 1'b0;
    while (!tr_enable && waited < 20000) begin
      @(negedge clk);
      tr_valid = (waited % 5) == 0;
      tr_comma = tr_valid && (waited % 20) == 0;
      waited++;
    end
    check(tr_enable, "trainer with every point good enables the lock");
    // count the moves after the last load, that is the placed tap
    waited = 0;
    while (waited < 100) begin
      @(negedge clk);
      if (!tr_loadn) moves = 0;
      if (tr_move)   moves++;
      waited++;
    end
    check(moves == 0, "no moves once placed");
    check(u_clean_trainer.tap == ((inject == "centre") ? 7'd59 : 7'd60),
          $sformatf("trainer placed at tap %0d, the centre of 0 to 120 is 60", u_clean_trainer.tap));
  endtask

  // ==========================================================================
  // 240 Mb/s loopback with cable skew
  // ==========================================================================
  logic [15:0] tx_word;
  logic [1:0]  tx_kflag;
  wire         tx_ready, tx_pin;
  logic        line_flip = 1'b0;
  wire         line_0, line_1, line_2;
  int          skew_taps [3];
  logic [2:0]  cable_move = '0;

  link_tx_x1 u_tx (
    .clk (clk), .rst (rst), .word (tx_word), .kflag (tx_kflag), .word_ready (tx_ready), .pin (tx_pin)
  );

  // cable of up to 381 taps, longer than a clock period
  DELAYF #(.DEL_VALUE (0)) u_cable_0 (
    .A (tx_pin ^ line_flip), .LOADN (1'b1), .MOVE (cable_move[0]), .DIRECTION (1'b0), .Z (line_0), .CFLAG ()
  );
  DELAYF #(.DEL_VALUE (0)) u_cable_1 (
    .A (line_0), .LOADN (1'b1), .MOVE (cable_move[1]), .DIRECTION (1'b0), .Z (line_1), .CFLAG ()
  );
  DELAYF #(.DEL_VALUE (0)) u_cable_2 (
    .A (line_1), .LOADN (1'b1), .MOVE (cable_move[2]), .DIRECTION (1'b0), .Z (line_2), .CFLAG ()
  );

  wire        rx_valid, rx_code_error, rx_locked;
  wire [15:0] rx_word;
  wire [1:0]  rx_kflag;

  link_rx_x1 #(.DWELL_CHARS (16)) u_rx (
    .clk (clk), .rst (rst), .pin (line_2), .word_valid (rx_valid), .word (rx_word),
    .kflag (rx_kflag), .code_error (rx_code_error), .locked (rx_locked), .scan_request (1'b0),
    .scan_k (5'd0)
  );

  wire        pay_valid, pay_start, msg_end, msg_good;
  wire [15:0] pay_word;
  wire [2:0]  msg_words;

  msg_rx #(.MAX_WORDS (6)) u_msg (
    .clk (clk), .rst (rst), .word_valid (rx_valid), .word (rx_word), .kflag (rx_kflag),
    .code_error (rx_code_error), .locked (rx_locked), .payload_valid (pay_valid),
    .payload_start (pay_start), .payload (pay_word), .msg_end (msg_end), .msg_good (msg_good),
    .msg_words (msg_words)
  );

  // words to send, {kflag, word}
  logic [17:0] send_queue [$];

  always @(posedge clk) begin
    if (tx_ready) begin
      if (send_queue.size() > 0) {tx_kflag, tx_word} <= send_queue.pop_front();
      else                       {tx_kflag, tx_word} <= {KFLAG_IDLE, WORD_IDLE};
    end
  end

  initial begin
    tx_word  = WORD_IDLE;
    tx_kflag = KFLAG_IDLE;
  end

  // expected outcome per message: good flag and payload
  typedef struct {
    bit          good;
    logic [15:0] payload [$];
  } outcome_t;

  outcome_t    expected [$];
  logic [15:0] got_payload [$];
  int          messages_checked = 0;

  task automatic send_message(input int words, input bit good, input string damage);
    logic [15:0] payload [$];
    logic [31:0] crc;
    outcome_t    outcome;
    payload = {};
    for (int i = 0; i < words; i++) payload.push_back(16'($urandom));
    crc = reference_crc(payload);
    if (damage == "crc") crc[5] = ~crc[5];
    send_queue.push_back({KFLAG_SOF, WORD_SOF});
    foreach (payload[i]) send_queue.push_back({2'b00, payload[i]});
    if (damage != "truncate") begin
      send_queue.push_back({2'b00, crc[31:16]});
      send_queue.push_back({2'b00, crc[15:0]});
    end
    send_queue.push_back({KFLAG_EOF, WORD_EOF});
    outcome.good    = good;
    outcome.payload = (words <= 6) ? payload : payload[0:5];
    expected.push_back(outcome);
  endtask

  always @(posedge clk) begin
    if (pay_valid) begin
      if (pay_start) got_payload = {};
      got_payload.push_back(pay_word);
    end
    if (msg_end) begin
      outcome_t want;
      if (expected.size() == 0) begin
        check(1'b0, "message end without a message sent");
      end else begin
        want = expected.pop_front();
        if (!msg_good) got_payload = {};
        check(msg_good == want.good, $sformatf("message %0d good %0d, expected %0d",
                                                messages_checked, msg_good, want.good));
        if (want.good)
          check(got_payload == want.payload && msg_words == 3'(want.payload.size()),
                $sformatf("message %0d payload", messages_checked));
      end
      messages_checked++;
      got_payload = {};
    end
  end

  task automatic wait_sent();
    while (send_queue.size() > 0) @(posedge clk);
    repeat (60) @(posedge clk);
  endtask

  task automatic flip_bit_after(input int cycles);
    repeat (cycles) @(posedge clk);
    #1000 line_flip = 1'b1;
    #4167 line_flip = 1'b0;
  endtask

  // lock within 30 us of reset and of an error burst
  localparam int LOCK_LIMIT = 3600;

  task automatic loopback_checks();
    int  waited;
    logic expect_good;
    foreach (skew_taps[i]) skew_taps[i] = $urandom_range(127, 0);
    for (int i = 0; i < 3; i++) begin
      repeat (skew_taps[i]) begin
        #1000 cable_move[i] = 1'b1;
        #1000 cable_move[i] = 1'b0;
      end
    end
    $display("cable skew %0d ps", 25 * (skew_taps[0] + skew_taps[1] + skew_taps[2]));

    repeat (10) @(posedge clk);
    rst = 1'b0;
    waited = 0;
    while (!rx_locked && waited < LOCK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(rx_locked, "240 Mb/s lane locked");
    $display("locked after %0d cycles, %0d us, at tap %0d", waited, waited / 120, u_rx.u_trainer.tap);

    // good messages of every length
    for (int words = 1; words <= 6; words++) send_message(words, 1'b1, "");
    wait_sent();

    // damaged ones
    expect_good = (inject == "msg_good");
    send_message(4, expect_good, "crc");
    send_message(3, 1'b0, "truncate");
    send_message(8, 1'b0, "");
    send_message(5, 1'b1, "");
    wait_sent();

    // one flipped bit inside a message, clear of its SOF
    send_message(6, 1'b0, "");
    flip_bit_after(60);
    wait_sent();
    check(rx_locked, "lock kept after a single error");

    // A burst of errors loses the lock, the lane comes back by itself. A
    // single flipped bit may leave a valid character of the other disparity,
    // which does not count, so the flips walk over the bit positions.
    for (int i = 0; i < 16; i++) flip_bit_after(21);
    repeat (20) @(posedge clk);
    check(rx_locked == (inject == "lock"), "lock lost after four errors in 256 characters");
    waited = 0;
    while (!rx_locked && waited < LOCK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(rx_locked, "240 Mb/s lane locked again");
    $display("locked again after %0d cycles, %0d us", waited, waited / 120);
    send_message(2, 1'b1, "");
    wait_sent();
    check(expected.size() == 0, $sformatf("%0d messages never ended", expected.size()));
    check(messages_checked == 12, $sformatf("%0d messages ended", messages_checked));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    table_checks();
    crc_checks();
    decoder_checks();
    lock_rule_checks();
    clean_trainer_checks();
    loopback_checks();
    if (errors == 0) begin
      $display("PASS tb_link");
      $finish;
    end else begin
      $fatal(1, "tb_link: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "tb_link: timeout");
  end

endmodule
