// ============================================================================
// exchange_tx.sv : 240 Mb/s neighbor message transmitter
// ============================================================================

module exchange_tx
  import srp_pkg::*;
#(
  parameter logic LONG       = 1'b1,
  localparam int  OWN_WORDS  = LONG ? NS_OWN_WORDS : EW_WORDS,
  localparam int  OWN_BITS   = 16 * OWN_WORDS,
  localparam int  TEST_WORDS = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                open,
  input  logic                open_config,
  input  logic                test_mode,
  input  logic [15:0]         tag_word,
  input  logic [63:0]         config_body,
  input  logic                release_own,
  input  logic                release_corner,
  input  logic                close,
  input  logic [OWN_BITS-1:0] own_body,
  input  logic [31:0]         corner_body,
  output logic                busy,
  output logic                held,
  output logic                own_waiting,
  output logic                corner_waiting,
  output logic                pin
);

  // ==========================================================================
  // Word sequence
  // ==========================================================================
  // An event message is opened with its tag before its body is known. The
  // start word and the tag go out at once, and the lane then stalls on idle
  // words until the own part is released. A north or south message stalls
  // again after the own rows until the relayed corners are released. A close
  // takes every part not yet released as empty, all invalid. Configuration
  // and test messages go out whole. One idle word follows every message.
  //
  // The test mode wins over a configuration open, which is then dropped, so
  // no configuration message starts while it is set. A message on the lane
  // when the mode changes finishes with its idle word first.
  typedef enum logic [3:0] {
    TX_IDLE,
    TX_SOF,
    TX_TAG,
    TX_HOLD,
    TX_OWN,
    TX_STALL,
    TX_CORNER,
    TX_CONFIG,
    TX_TEST,
    TX_CRC,
    TX_EOF
  } tx_state_t;

  tx_state_t   phase;
  logic        gap, is_config, is_test;
  logic [2:0]  index;
  logic [15:0] tag_held;
  logic [79:0] words;
  logic [31:0] corner_words;
  logic [15:0] word;
  logic [1:0]  kflag;
  logic        word_ready;
  logic [15:0] crc, crc_next;
  logic        take_own, take_corner;
  logic        own_blank, corner_blank;
  logic [15:0] test_tag;
  logic [79:0] test_payload;
  logic        test_sent;

  // The words shift down as they are sent, so the current one is the lowest.
  assign busy           = phase != TX_IDLE || gap;
  assign held           = own_waiting || corner_waiting;
  assign take_own       = own_waiting && (release_own || close);
  assign take_corner    = corner_waiting && (release_corner || close);

  always_comb begin
    word  = WORD_IDLE;
    kflag = KFLAG_IDLE;
    case (phase)
      TX_SOF: begin
        word  = WORD_SOF;
        kflag = KFLAG_SOF;
      end
      TX_TAG: begin
        word  = is_config ? {MSG_CONFIG, CONFIG_FORMAT} : tag_held;
        kflag = 2'b00;
      end
      TX_OWN: begin
        word  = own_blank ? 16'h0000 : words[15:0];
        kflag = 2'b00;
      end
      TX_CONFIG, TX_TEST: begin
        word  = words[15:0];
        kflag = 2'b00;
      end
      TX_CORNER: begin
        word  = corner_blank ? 16'h0000 : corner_words[15:0];
        kflag = 2'b00;
      end
      TX_CRC: begin
        word  = crc;
        kflag = 2'b00;
      end
      TX_EOF: begin
        word  = WORD_EOF;
        kflag = KFLAG_EOF;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= TX_IDLE;
      gap            <= 1'b0;
      is_config      <= 1'b0;
      is_test        <= 1'b0;
      index          <= '0;
      tag_held       <= '0;
      own_waiting    <= 1'b0;
      corner_waiting <= 1'b0;
    end else begin
      if (take_own)    own_waiting    <= 1'b0;
      if (take_corner) corner_waiting <= 1'b0;
      if (word_ready)  gap            <= 1'b0;

      // The tag follows the caller's while idle, which keeps the open off
      // sixteen enables. A test message takes its own tag during the start
      // word, which keeps it out of the word mux.
      if (phase == TX_IDLE)                tag_held <= tag_word;
      else if (phase == TX_SOF && is_test) tag_held <= test_tag;

      case (phase)
        TX_IDLE:
          if (open && !gap) begin
            phase          <= TX_SOF;
            is_config      <= 1'b0;
            is_test        <= 1'b0;
            own_waiting    <= 1'b1;
            corner_waiting <= LONG;
          end else if (test_mode && !gap) begin
            phase     <= TX_SOF;
            is_config <= 1'b0;
            is_test   <= 1'b1;
          end else if (open_config && !gap) begin
            phase     <= TX_SOF;
            is_config <= 1'b1;
            is_test   <= 1'b0;
          end
        TX_SOF:
          if (word_ready) phase <= TX_TAG;
        TX_TAG:
          if (word_ready) begin
            if (is_config)                     phase <= TX_CONFIG;
            else if (is_test)                  phase <= TX_TEST;
            else if (!own_waiting || take_own) phase <= TX_OWN;
            else                               phase <= TX_HOLD;
          end
        TX_HOLD:
          if (take_own) phase <= TX_OWN;
        TX_OWN:
          if (word_ready) begin
            index <= index + 3'd1;
            if (index == 3'(OWN_WORDS - 1)) begin
              index <= '0;
              if (!LONG)                                 phase <= TX_CRC;
              else if (!corner_waiting || take_corner) phase <= TX_CORNER;
              else                                       phase <= TX_STALL;
            end
          end
        TX_STALL:
          if (take_corner) phase <= TX_CORNER;
        TX_CORNER:
          if (word_ready) begin
            index <= index + 3'd1;
            if (index == 3'd1) begin
              index <= '0;
              phase <= TX_CRC;
            end
          end
        TX_CONFIG:
          if (word_ready) begin
            index <= index + 3'd1;
            if (index == 3'(CONFIG_WORDS - 1)) begin
              index <= '0;
              phase <= TX_CRC;
            end
          end
        TX_TEST:
          if (word_ready) begin
            index <= index + 3'd1;
            if (index == 3'(TEST_WORDS - 1)) begin
              index <= '0;
              phase <= TX_CRC;
            end
          end
        TX_CRC:
          if (word_ready) phase <= TX_EOF;
        TX_EOF:
          if (word_ready) begin
            phase <= TX_IDLE;
            gap   <= 1'b1;
          end
        default:
          phase <= TX_IDLE;
      endcase
    end
  end

  // The word registers have no reset. They follow the configuration body,
  // or the test payload in the test mode, while idle, so the open reaches
  // only the state register. A closed part is sent as zeros by masking the
  // word rather than by loading zeros, so the close stays off the
  // registers' set and reset inputs.
  always_ff @(posedge clk) begin
    if (take_own)    own_blank    <= !release_own;
    if (take_corner) corner_blank <= !release_corner;

    if (phase == TX_IDLE)
      words <= test_mode ? test_payload : 80'(config_body);
    else if (release_own && own_waiting)
      words[OWN_BITS-1:0] <= own_body;
    else if ((phase == TX_OWN || phase == TX_CONFIG || phase == TX_TEST) && word_ready)
      words <= words >> 16;

    if (release_corner && corner_waiting)      corner_words <= corner_body;
    else if (phase == TX_CORNER && word_ready) corner_words <= corner_words >> 16;
  end

  // ==========================================================================
  // Test messages
  // ==========================================================================
  // The source steps at the EOF, so its tag and payload hold still for the
  // whole message and are loaded again during the idle word after it.
  assign test_sent = phase == TX_EOF && word_ready && is_test;

  test_message_source u_test (
    .clk     (clk),
    .rst     (rst),
    .take    (test_sent),
    .tag     (test_tag),
    .payload (test_payload)
  );

  // ==========================================================================
  // CRC, one word a cycle after it is sent
  // ==========================================================================
  // The word taken at a slot is registered and folded in the cycle after, so
  // the CRC tree starts at flip-flops. The CRC word is not offered before
  // the next slot, nine cycles later.
  logic        crc_step;
  logic [15:0] crc_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_step <= 1'b0;
      crc_data <= '0;
    end else begin
      crc_step <= word_ready && kflag == 2'b00 && phase != TX_CRC;
      if (word_ready) crc_data <= word;
    end
  end

  crc16_word u_crc (
    .crc  (crc),
    .data (crc_data),
    .next (crc_next)
  );

  // The register has no reset, so the preset in idle can use the
  // flip-flops' synchronous set instead of a LUT on every bit.
  always_ff @(posedge clk) begin
    if (phase == TX_IDLE) crc <= '1;
    else if (crc_step)    crc <= crc_next;
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && release_own && !own_waiting)
      $error("exchange_tx: own part released with none waiting");
    if (checking && release_corner && !corner_waiting)
      $error("exchange_tx: corners released with none waiting");
    if (checking && release_corner && !LONG)
      $error("exchange_tx: corners released on a side lane");
    if (checking && (open || open_config) && busy)
      $error("exchange_tx: message opened while the lane is busy");
    if (checking && open && open_config)
      $error("exchange_tx: event and configuration message opened together");
    if (checking && open_config && test_mode)
      $error("exchange_tx: configuration message opened in the test mode");
  end
`endif

  // ==========================================================================
  // Lane
  // ==========================================================================
  link_tx_x1 u_link (
    .clk        (clk),
    .rst        (rst),
    .word       (word),
    .kflag      (kflag),
    .word_ready (word_ready),
    .pin        (pin)
  );

endmodule
