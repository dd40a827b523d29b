// ============================================================================
// exchange_rx.sv : 240 Mb/s message receiver with payload buffer
// ============================================================================

module exchange_rx #(
  parameter int MAX_WORDS   = 6,
  parameter int DWELL_CHARS = 128,
  localparam int COUNT_BITS = $clog2(MAX_WORDS + 1)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    pin,
  output logic                    locked,
  output logic                    msg_end,
  output logic                    msg_good,
  output logic [COUNT_BITS-1:0]   msg_words,
  output logic [MAX_WORDS*16-1:0] msg_payload
);

  // ==========================================================================
  // Lane and framing
  // ==========================================================================
  logic        word_valid, code_error;
  logic [15:0] word;
  logic [1:0]  kflag;

  link_rx_x1 #(.DWELL_CHARS (DWELL_CHARS)) u_link (
    .clk        (clk),
    .rst        (rst),
    .pin        (pin),
    .word_valid (word_valid),
    .word       (word),
    .kflag      (kflag),
    .code_error (code_error),
    .locked     (locked)
  );

  logic        payload_valid;
  logic [15:0] payload;

  msg_rx #(.MAX_WORDS (MAX_WORDS)) u_msg (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (word_valid),
    .word          (word),
    .kflag         (kflag),
    .code_error    (code_error),
    .locked        (locked),
    .payload_valid (payload_valid),
    .payload_start (),
    .payload       (payload),
    .msg_end       (msg_end),
    .msg_good      (msg_good),
    .msg_words     (msg_words)
  );

  // ==========================================================================
  // Payload buffer
  // ==========================================================================
  // Words shift in from the top, so a message of MAX_WORDS words ends with
  // word k at bits 16k + 15 to 16k, and a shorter one sits that many words
  // higher. The next message reaches the buffer only four words after
  // msg_end, which leaves the caller about 40 cycles to use the payload.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                msg_payload <= '0;
    else if (payload_valid) msg_payload <= {payload, msg_payload[MAX_WORDS*16-1:16]};
  end

endmodule
