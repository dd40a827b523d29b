// ============================================================================
// tb_link_tx.sv : every 240 Mb/s word through transmitter and receiver
// ============================================================================

`timescale 1ps/1ps

module tb_link_tx;

  import srp_pkg::*;

  localparam time CYCLE = 8334;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CYCLE / 2) clk = !clk;

  // ==========================================================================
  // Transmitter into receiver
  // ==========================================================================
  logic [15:0] word  = WORD_IDLE;
  logic [1:0]  kflag = KFLAG_IDLE;
  logic        word_ready, pin;
  logic        rx_valid, rx_error, rx_locked;
  logic [15:0] rx_word;
  logic [1:0]  rx_kflag;

  link_tx_x1 u_tx (
    .clk        (clk),
    .rst        (rst),
    .word       (word),
    .kflag      (kflag),
    .word_ready (word_ready),
    .pin        (pin)
  );

  link_rx_x1 #(.DWELL_CHARS (8)) u_rx (
    .clk          (clk),
    .rst          (rst),
    .pin          (pin),
    .word_valid   (rx_valid),
    .word         (rx_word),
    .kflag        (rx_kflag),
    .code_error   (rx_error),
    .locked       (rx_locked),
    .scan_request (1'b0),
    .scan_k       ('0)
  );

  // ==========================================================================
  // Words sent and words received
  // ==========================================================================
  // All 65,536 data words go out once, then the SOF, EOF and idle words in
  // turn, so every byte value is encoded at both running disparities.
  localparam int DATA_WORDS = 65536;
  localparam int K_WORDS    = 64;

  logic [17:0] sent [$];
  int          count = 0, matched = 0, wrong = 0, errors = 0;
  bit          sending = 1'b0;

  function automatic logic [17:0] k_word(input int n);
    case (n % 3)
      0:       return {KFLAG_SOF, WORD_SOF};
      1:       return {KFLAG_EOF, WORD_EOF};
      default: return {KFLAG_IDLE, WORD_IDLE};
    endcase
  endfunction

  always @(posedge clk) begin
    if (word_ready) begin
      logic [17:0] next;
      next = {KFLAG_IDLE, WORD_IDLE};
      if (sending && count < DATA_WORDS + K_WORDS) begin
        next = (count < DATA_WORDS) ? {2'b00, 16'(count)} : k_word(count);
        sent.push_back(next);
        count++;
      end
      {kflag, word} <= next;
    end
  end

  // idles between the words checked are skipped
  always @(posedge clk) begin
    if (sending && rx_valid) begin
      if (rx_error) errors++;
      if (sent.size() > 0 && {rx_kflag, rx_word} === sent[0]) begin
        matched++;
        void'(sent.pop_front());
      end else if (sent.size() > 0 && !(rx_word == WORD_IDLE && rx_kflag == KFLAG_IDLE)) begin
        wrong++;
        void'(sent.pop_front());
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    #(20 * CYCLE);
    @(posedge clk);
    rst <= 1'b0;
    wait (rx_locked);
    repeat (2000) @(posedge clk);
    sending = 1'b1;
    wait (count == DATA_WORDS + K_WORDS);
    repeat (200) @(posedge clk);
    $display("tb_link_tx: %0d words sent, %0d matched, %0d wrong, %0d code errors, %0d left",
             count, matched, wrong, errors, sent.size());
    if (matched == DATA_WORDS + K_WORDS && wrong == 0 && errors == 0 && rx_locked)
      $display("tb_link_tx: PASS");
    else
      $display("tb_link_tx: FAIL");
    $finish;
  end

  initial begin
    #(2.0e10);
    $display("tb_link_tx: FAIL, timeout");
    $finish;
  end

endmodule
