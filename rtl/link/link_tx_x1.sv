// ============================================================================
// link_tx_x1.sv : 240 Mb/s lane transmitter, core clock
// ============================================================================
// The caller always offers a word. word_ready is high for one cycle in ten,
// and the word and kflag present in that cycle are sent next. The caller
// offers the idle word when it has nothing else to send.

module link_tx_x1 (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] word,
  input  logic [1:0]  kflag,
  output logic        word_ready,
  output logic        pin
);

  import srp_pkg::*;

  // ==========================================================================
  // Word slots
  // ==========================================================================
  logic [3:0]  slot_phase;
  logic [15:0] taken_word;
  logic [1:0]  taken_kflag;

  assign word_ready = (slot_phase == 4'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_phase  <= '0;
      taken_word  <= WORD_IDLE;
      taken_kflag <= KFLAG_IDLE;
    end else begin
      slot_phase <= (slot_phase == 4'd9) ? 4'd0 : slot_phase + 4'd1;
      if (word_ready) begin
        taken_word  <= word;
        taken_kflag <= kflag;
      end
    end
  end

  // ==========================================================================
  // Encoding, high byte first, one byte per cycle after the word is taken
  // ==========================================================================
  logic       disparity, disparity_mid, disparity_next;
  logic       mid_held, next_held;
  logic [9:0] high_code, low_code, high_held, low_held;

  link_code_8b10b u_high (
    .data          (taken_word[15:8]),
    .k             (taken_kflag[1]),
    .disparity_in  (disparity),
    .code          (high_code),
    .disparity_out (disparity_mid)
  );

  link_code_8b10b u_low (
    .data          (taken_word[7:0]),
    .k             (taken_kflag[0]),
    .disparity_in  (mid_held),
    .code          (low_code),
    .disparity_out (disparity_next)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      high_held <= '0;
      low_held  <= '0;
      mid_held  <= 1'b0;
      next_held <= 1'b0;
    end else begin
      if (slot_phase == 4'd1) begin
        high_held <= high_code;
        mid_held  <= disparity_mid;
      end
      if (slot_phase == 4'd2) begin
        low_held  <= low_code;
        next_held <= disparity_next;
      end
    end
  end

  // ==========================================================================
  // Serializer, two bits per cycle, bit a first
  // ==========================================================================
  logic [17:0] shifter;
  logic [1:0]  pair;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      disparity <= 1'b0;
      shifter   <= '0;
      pair      <= '0;
    end else if (word_ready) begin
      disparity <= next_held;
      pair      <= high_held[9:8];
      shifter   <= {high_held[7:0], low_held};
    end else begin
      pair    <= shifter[17:16];
      shifter <= {shifter[15:0], 2'b00};
    end
  end

  ODDRX1F u_oddr (
    .SCLK (clk),
    .RST  (rst),
    .D0   (pair[1]),
    .D1   (pair[0]),
    .Q    (pin)
  );

endmodule
