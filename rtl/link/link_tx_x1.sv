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

  // word_ready is slot 0, registered because it enables every word
  // register of the caller
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_phase  <= '0;
      word_ready  <= 1'b1;
      taken_word  <= WORD_IDLE;
      taken_kflag <= KFLAG_IDLE;
    end else begin
      slot_phase <= (slot_phase == 4'd9) ? 4'd0 : slot_phase + 4'd1;
      word_ready <= slot_phase == 4'd9;
      if (word_ready) begin
        taken_word  <= word;
        taken_kflag <= kflag;
      end
    end
  end

  // ==========================================================================
  // Encoding
  // ==========================================================================
  // The 8b/10b code of link_code_8b10b, cut into register stages so that
  // no stage holds more than a few LUT levels. The high byte is taken in
  // slot 1 and the low byte in slot 3. The 5b/6b block is looked up first,
  // then the 3b/4b block for both disparities after the 6b block, and last
  // the running disparity picks the codes. The high code is held by the
  // end of slot 4 and the low one by the end of slot 6.
  logic [4:0] x;
  logic [2:0] y;
  logic       k, byte_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {k, y, x}  <= '0;
      byte_ready <= 1'b0;
    end else begin
      byte_ready <= slot_phase == 4'd1 || slot_phase == 4'd3;
      if (slot_phase == 4'd1) {k, y, x} <= {taken_kflag[1], taken_word[15:8]};
      if (slot_phase == 4'd3) {k, y, x} <= {taken_kflag[0], taken_word[7:0]};
    end
  end

  // 5b/6b, each code held in the form whose bit a equals input bit A, with
  // the flags that complement it at each running disparity
  logic [5:0] six;
  logic       minus_flip, plus_flip;

  always_comb begin
    case (x)
      5'd0:    begin six = 6'b011000; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd1:    begin six = 6'b100010; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd2:    begin six = 6'b010010; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd3:    begin six = 6'b110001; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd4:    begin six = 6'b001010; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd5:    begin six = 6'b101001; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd6:    begin six = 6'b011001; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd7:    begin six = 6'b111000; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd8:    begin six = 6'b000110; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd9:    begin six = 6'b100101; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd10:   begin six = 6'b010101; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd11:   begin six = 6'b110100; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd12:   begin six = 6'b001101; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd13:   begin six = 6'b101100; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd14:   begin six = 6'b011100; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd15:   begin six = 6'b101000; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd16:   begin six = 6'b011011; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd17:   begin six = 6'b100011; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd18:   begin six = 6'b010011; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd19:   begin six = 6'b110010; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd20:   begin six = 6'b001011; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd21:   begin six = 6'b101010; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd22:   begin six = 6'b011010; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd23:   begin six = 6'b111010; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd24:   begin six = 6'b001100; minus_flip = 1'b1; plus_flip = 1'b0; end
      5'd25:   begin six = 6'b100110; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd26:   begin six = 6'b010110; minus_flip = 1'b0; plus_flip = 1'b0; end
      5'd27:   begin six = 6'b110110; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd28:   begin six = {5'b00111, k}; minus_flip = 1'b0; plus_flip = k; end
      5'd29:   begin six = 6'b101110; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd30:   begin six = 6'b011110; minus_flip = 1'b0; plus_flip = 1'b1; end
      default: begin six = 6'b101011; minus_flip = 1'b0; plus_flip = 1'b1; end
    endcase
  end

  // stage 1: the 6b codes and what the 4b block needs of x
  logic [5:0] six_minus, six_plus;
  logic       six_unbalanced, k28, alternate_low, alternate_high;
  logic [2:0] y_held;
  logic       k_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      six_minus      <= '0;
      six_plus       <= '0;
      six_unbalanced <= 1'b0;
      k28            <= 1'b0;
      alternate_low  <= 1'b0;
      alternate_high <= 1'b0;
      y_held         <= '0;
      k_held         <= 1'b0;
    end else if (byte_ready) begin
      six_minus      <= six ^ {6{minus_flip}};
      six_plus       <= six ^ {6{plus_flip}};
      six_unbalanced <= (minus_flip ^ plus_flip) && x != 5'd7;
      k28            <= k && x == 5'd28;
      alternate_low  <= x == 5'd17 || x == 5'd18 || x == 5'd20;
      alternate_high <= x == 5'd11 || x == 5'd13 || x == 5'd14;
      y_held         <= y;
      k_held         <= k;
    end
  end

  // stage 2: the 4b code after a 6b block that leaves the disparity
  // negative (low) or positive (high). The alternate .7 avoids a run of
  // five, and K28 takes the complement of the balanced codes too.
  function automatic logic [3:0] four_code(input logic [2:0] yy, input logic kk,
                                           input logic kk28, input logic alternate_x,
                                           input logic positive);
    logic       alternate, unbalanced, flip;
    logic [3:0] four;
    alternate  = yy == 3'd7 && (kk || alternate_x);
    four       = {yy[0] && !alternate, yy[1] || yy == 3'd0, yy[2],
                  (!yy[2] && (yy[0] ^ yy[1])) || alternate};
    unbalanced = yy == 3'd0 || yy == 3'd4 || yy == 3'd7;
    flip       = (yy == 3'd0 || yy == 3'd4) ^
                 (positive ? (unbalanced || yy == 3'd3) : (kk28 && !unbalanced && yy != 3'd3));
    return four ^ {4{flip}};
  endfunction

  logic [5:0] code_six_minus, code_six_plus;
  logic [3:0] four_low, four_high;
  logic       code_six_unbalanced, four_unbalanced, code_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      code_ready          <= 1'b0;
      code_six_minus      <= '0;
      code_six_plus       <= '0;
      code_six_unbalanced <= 1'b0;
      four_low            <= '0;
      four_high           <= '0;
      four_unbalanced     <= 1'b0;
    end else begin
      code_ready          <= byte_ready;
      code_six_minus      <= six_minus;
      code_six_plus       <= six_plus;
      code_six_unbalanced <= six_unbalanced;
      four_low            <= four_code(y_held, k_held, k28, alternate_low, 1'b0);
      four_high           <= four_code(y_held, k_held, k28, alternate_high, 1'b1);
      four_unbalanced     <= y_held == 3'd0 || y_held == 3'd4 || y_held == 3'd7;
    end
  end

  // stage 3: the running disparity picks both blocks
  logic       disparity, middle;
  logic [9:0] code_held;
  logic       pick_ready;

  assign middle = disparity ^ code_six_unbalanced;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_ready <= 1'b0;
      disparity  <= 1'b0;
      code_held  <= '0;
    end else begin
      pick_ready <= code_ready;
      if (pick_ready) begin
        code_held <= {disparity ? code_six_plus : code_six_minus, middle ? four_high : four_low};
        disparity <= middle ^ four_unbalanced;
      end
    end
  end

  // ==========================================================================
  // Serializer, two bits per cycle, bit a first
  // ==========================================================================
  // The high code goes in in slot 5 and the low code five slots later, in
  // slot 0 of the next word.
  logic [9:0] shifter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                           shifter <= '0;
    else if (slot_phase == 4'd5 || slot_phase == 4'd0) shifter <= code_held;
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
