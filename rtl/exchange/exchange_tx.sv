// ============================================================================
// exchange_tx.sv : 240 Mb/s neighbor message transmitter
// ============================================================================

module exchange_tx
  import srp_pkg::*;
#(
  parameter logic LONG      = 1'b1,
  localparam int  LAST_WORD = LONG ? NS_WORDS : EW_WORDS,
  localparam int  BODY_BITS = 16 * LAST_WORD
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 open,
  input  logic [15:0]          tag_word,
  input  logic                 release_body,
  input  logic                 close,
  input  logic [BODY_BITS-1:0] body,
  output logic                 busy,
  output logic                 held,
  output logic                 pin
);

  // ==========================================================================
  // Word sequence
  // ==========================================================================
  // A message is opened with its tag before its body is known. The start
  // word and the tag go out at once, and the lane then stalls on idle words
  // until the body is released, so only the body, the CRC and the end word
  // are left to send once the event's inputs are decided. A close releases
  // an empty body, every part invalid. One idle word follows every message.
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SOF,
    TX_TAG,
    TX_HOLD,
    TX_BODY,
    TX_CRC_HIGH,
    TX_CRC_LOW,
    TX_EOF
  } tx_state_t;

  tx_state_t            state;
  logic                 released, gap;
  logic [1:0]           index;
  logic [15:0]          tag_held;
  logic [BODY_BITS-1:0] words;
  logic [15:0]          word;
  logic [1:0]           kflag;
  logic                 word_ready;
  logic [31:0]          crc, crc_next;
  logic                 take_body;

  // The words shift down as they are sent, so the current one is the lowest.
  assign busy      = state != TX_IDLE || gap;
  assign held      = state == TX_HOLD || ((state == TX_SOF || state == TX_TAG) && !released);
  assign take_body = held && (release_body || close);

  always_comb begin
    word  = WORD_IDLE;
    kflag = KFLAG_IDLE;
    case (state)
      TX_SOF: begin
        word  = WORD_SOF;
        kflag = KFLAG_SOF;
      end
      TX_TAG: begin
        word  = tag_held;
        kflag = 2'b00;
      end
      TX_BODY: begin
        word  = words[15:0];
        kflag = 2'b00;
      end
      TX_CRC_HIGH: begin
        word  = ~crc[31:16];
        kflag = 2'b00;
      end
      TX_CRC_LOW: begin
        word  = ~crc[15:0];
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
      state    <= TX_IDLE;
      released <= 1'b0;
      gap      <= 1'b0;
      index    <= '0;
      tag_held <= '0;
    end else begin
      if (take_body) released <= 1'b1;
      if (word_ready) gap <= 1'b0;
      case (state)
        TX_IDLE:
          if (open && !gap) begin
            state    <= TX_SOF;
            tag_held <= tag_word;
            released <= 1'b0;
          end
        TX_SOF:
          if (word_ready) state <= TX_TAG;
        TX_TAG:
          if (word_ready && (released || take_body)) state <= TX_BODY;
          else if (word_ready)                       state <= TX_HOLD;
        TX_HOLD:
          if (take_body) state <= TX_BODY;
        TX_BODY:
          if (word_ready) begin
            index <= index + 2'd1;
            if (index == 2'(LAST_WORD - 1)) begin
              index <= '0;
              state <= TX_CRC_HIGH;
            end
          end
        TX_CRC_HIGH:
          if (word_ready) state <= TX_CRC_LOW;
        TX_CRC_LOW:
          if (word_ready) state <= TX_EOF;
        TX_EOF:
          if (word_ready) begin
            state <= TX_IDLE;
            gap   <= 1'b1;
          end
        default:
          state <= TX_IDLE;
      endcase
    end
  end

  // The body register has no reset. A close loads zeros.
  always_ff @(posedge clk) begin
    if (take_body)                           words <= release_body ? body : BODY_BITS'(0);
    else if (state == TX_BODY && word_ready) words <= words >> 16;
  end

  // ==========================================================================
  // CRC, one word a cycle after it is sent
  // ==========================================================================
  // The word taken at a slot is registered and folded in the cycle after, so
  // the CRC tree starts at flip-flops. The CRC words are not offered before
  // the next slot, nine cycles later.
  logic        crc_step;
  logic [15:0] crc_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_step <= 1'b0;
      crc_data <= '0;
    end else begin
      crc_step <= word_ready && (state == TX_TAG || state == TX_BODY);
      if (word_ready) crc_data <= (state == TX_TAG) ? tag_held : words[15:0];
    end
  end

  crc32_word u_crc (
    .crc  (crc),
    .data (crc_data),
    .next (crc_next)
  );

  // The register has no reset, so the preset in idle can use the
  // flip-flops' synchronous set instead of a LUT on every bit.
  always_ff @(posedge clk) begin
    if (state == TX_IDLE) crc <= '1;
    else if (crc_step)    crc <= crc_next;
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && (release_body || close) && !held)
      $error("exchange_tx: body released with no message held");
    if (checking && open && busy)
      $error("exchange_tx: message opened while the lane is busy");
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
