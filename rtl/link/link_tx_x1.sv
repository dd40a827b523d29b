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
  // Encoding
  // ==========================================================================
  // One encoder takes the high byte in slot 1 and the low byte in slot 3,
  // between registers, and the disparity after each byte is kept for the
  // next one.
  logic       disparity, disparity_next;
  logic [7:0] byte_data;
  logic       byte_k;
  logic [9:0] byte_code, code_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_data <= '0;
      byte_k    <= 1'b0;
      disparity <= 1'b0;
      code_held <= '0;
    end else begin
      if (slot_phase == 4'd1) {byte_k, byte_data} <= {taken_kflag[1], taken_word[15:8]};
      if (slot_phase == 4'd3) {byte_k, byte_data} <= {taken_kflag[0], taken_word[7:0]};
      if (slot_phase == 4'd2 || slot_phase == 4'd4) begin
        disparity <= disparity_next;
        code_held <= byte_code;
      end
    end
  end

  link_code_8b10b u_code (
    .data          (byte_data),
    .k             (byte_k),
    .disparity_in  (disparity),
    .code          (byte_code),
    .disparity_out (disparity_next)
  );

  // ==========================================================================
  // Serializer, two bits per cycle, bit a first
  // ==========================================================================
  // The high code goes in in slot 3 and the low code five slots later.
  logic [9:0] shifter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                           shifter <= '0;
    else if (slot_phase == 4'd3 || slot_phase == 4'd8) shifter <= code_held;
    else                                               shifter <= {shifter[7:0], 2'b00};
  end

  // Two stages carry the bits from the centre of the die to the pin.
  logic [1:0] pin_stage [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pin_stage[0] <= '0;
      pin_stage[1] <= '0;
    end else begin
      pin_stage[0] <= shifter[9:8];
      pin_stage[1] <= pin_stage[0];
    end
  end

  ODDRX1F u_oddr (
    .SCLK (clk),
    .RST  (rst),
    .D0   (pin_stage[1][1]),
    .D1   (pin_stage[1][0]),
    .Q    (pin)
  );

endmodule
