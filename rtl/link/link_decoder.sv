// ============================================================================
// link_decoder.sv : 8b/10b decoder with code and disparity checks
// ============================================================================
// Validity is worked out for both running disparities from the sub-blocks and
// the rules that join them, and the running disparity picks one at the end.
// A character is a code error when it is valid at neither disparity and a
// disparity error when it is valid only at the other one.

module link_decoder (
  input  logic       clk,
  input  logic       rst,
  input  logic       code_valid,
  input  logic [9:0] code,
  input  logic       comma,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_comma,
  output logic       code_error,
  output logic       disparity_error
);

  // ==========================================================================
  // Stage 1: sub-blocks
  // ==========================================================================
  logic       in_valid, in_comma;
  logic [9:0] in_code;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_code  <= '0;
      in_comma <= 1'b0;
    end else begin
      in_valid <= code_valid;
      in_code  <= code;
      in_comma <= comma;
    end
  end

  // Sub-block classes, written out as tables so that they map to single
  // lookups. six_class is {x, allowed at negative, allowed at positive, K28,
  // positive after a negative start, positive after a positive start,
  // alternate .7 needed at negative, at positive, K.x.7 possible}.
  // four_class is {allowed after negative, allowed after positive, primary
  // .7, alternate .7, ends positive, ends negative}.
  logic [5:0]  six;
  logic [3:0]  four;
  logic [12:0] six_class;
  logic [5:0]  four_class;
  logic [4:0]  x;
  logic [2:0]  y;

  assign six  = in_code[9:4];
  assign four = in_code[3:0];
  assign x    = six_class[12:8];

  always_comb begin
    case (six)
      6'b000000: six_class = {5'd0 , 8'b00000000};
      6'b000001: six_class = {5'd0 , 8'b00000000};
      6'b000010: six_class = {5'd0 , 8'b00000000};
      6'b000011: six_class = {5'd0 , 8'b00000000};
      6'b000100: six_class = {5'd0 , 8'b00000000};
      6'b000101: six_class = {5'd23, 8'b01000001};
      6'b000110: six_class = {5'd8 , 8'b01000000};
      6'b000111: six_class = {5'd7 , 8'b01001000};
      6'b001000: six_class = {5'd0 , 8'b00000000};
      6'b001001: six_class = {5'd27, 8'b01000001};
      6'b001010: six_class = {5'd4 , 8'b01000000};
      6'b001011: six_class = {5'd20, 8'b11001100};
      6'b001100: six_class = {5'd24, 8'b01000000};
      6'b001101: six_class = {5'd12, 8'b11001000};
      6'b001110: six_class = {5'd28, 8'b11001000};
      6'b001111: six_class = {5'd28, 8'b10111000};
      6'b010000: six_class = {5'd0 , 8'b00000000};
      6'b010001: six_class = {5'd29, 8'b01000001};
      6'b010010: six_class = {5'd2 , 8'b01000000};
      6'b010011: six_class = {5'd18, 8'b11001100};
      6'b010100: six_class = {5'd31, 8'b01000000};
      6'b010101: six_class = {5'd10, 8'b11001000};
      6'b010110: six_class = {5'd26, 8'b11001000};
      6'b010111: six_class = {5'd15, 8'b10011000};
      6'b011000: six_class = {5'd0 , 8'b01000000};
      6'b011001: six_class = {5'd6 , 8'b11001000};
      6'b011010: six_class = {5'd22, 8'b11001000};
      6'b011011: six_class = {5'd16, 8'b10011000};
      6'b011100: six_class = {5'd14, 8'b11001010};
      6'b011101: six_class = {5'd1 , 8'b10011000};
      6'b011110: six_class = {5'd30, 8'b10011001};
      6'b011111: six_class = {5'd0 , 8'b00001000};
      6'b100000: six_class = {5'd0 , 8'b00000000};
      6'b100001: six_class = {5'd30, 8'b01000001};
      6'b100010: six_class = {5'd1 , 8'b01000000};
      6'b100011: six_class = {5'd17, 8'b11001100};
      6'b100100: six_class = {5'd16, 8'b01000000};
      6'b100101: six_class = {5'd9 , 8'b11001000};
      6'b100110: six_class = {5'd25, 8'b11001000};
      6'b100111: six_class = {5'd0 , 8'b10011000};
      6'b101000: six_class = {5'd15, 8'b01000000};
      6'b101001: six_class = {5'd5 , 8'b11001000};
      6'b101010: six_class = {5'd21, 8'b11001000};
      6'b101011: six_class = {5'd31, 8'b10011000};
      6'b101100: six_class = {5'd13, 8'b11001010};
      6'b101101: six_class = {5'd2 , 8'b10011000};
      6'b101110: six_class = {5'd29, 8'b10011001};
      6'b101111: six_class = {5'd0 , 8'b00001000};
      6'b110000: six_class = {5'd28, 8'b01100000};
      6'b110001: six_class = {5'd3 , 8'b11001000};
      6'b110010: six_class = {5'd19, 8'b11001000};
      6'b110011: six_class = {5'd24, 8'b10011000};
      6'b110100: six_class = {5'd11, 8'b11001010};
      6'b110101: six_class = {5'd4 , 8'b10011000};
      6'b110110: six_class = {5'd27, 8'b10011001};
      6'b110111: six_class = {5'd0 , 8'b00001000};
      6'b111000: six_class = {5'd7 , 8'b10001000};
      6'b111001: six_class = {5'd8 , 8'b10011000};
      6'b111010: six_class = {5'd23, 8'b10011001};
      6'b111011: six_class = {5'd0 , 8'b00001000};
      6'b111100: six_class = {5'd0 , 8'b00011000};
      6'b111101: six_class = {5'd0 , 8'b00001000};
      6'b111110: six_class = {5'd0 , 8'b00001000};
      6'b111111: six_class = {5'd0 , 8'b00001000};
      default:    six_class = '0;
    endcase
  end

  always_comb begin
    case (four)
      4'b0000: four_class = 6'b000001;
      4'b0001: four_class = 6'b011001;
      4'b0010: four_class = 6'b010001;
      4'b0011: four_class = 6'b010010;
      4'b0100: four_class = 6'b010001;
      4'b0101: four_class = 6'b110000;
      4'b0110: four_class = 6'b110000;
      4'b0111: four_class = 6'b100110;
      4'b1000: four_class = 6'b010101;
      4'b1001: four_class = 6'b110000;
      4'b1010: four_class = 6'b110000;
      4'b1011: four_class = 6'b100010;
      4'b1100: four_class = 6'b100001;
      4'b1101: four_class = 6'b100010;
      4'b1110: four_class = 6'b101010;
      4'b1111: four_class = 6'b000010;
      default: four_class = '0;
    endcase
  end

  // K28 at positive disparity is the complement of its negative form
  always_comb begin
    case ((six == 6'b110000) ? ~four : four)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  logic       s_valid, s_comma;
  logic [4:0] s_x;
  logic [2:0] s_y;
  logic       six_minus_ok, six_plus_ok, six_k28, six_minus_up, six_plus_up;
  logic       alt_minus, alt_plus, k_seven;
  logic       four_minus_ok, four_plus_ok, four_primary, four_alternate;
  logic       four_up, four_down;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_valid        <= 1'b0;
      s_comma        <= 1'b0;
      s_x            <= '0;
      s_y            <= '0;
      six_minus_ok   <= 1'b0;
      six_plus_ok    <= 1'b0;
      six_k28        <= 1'b0;
      six_minus_up   <= 1'b0;
      six_plus_up    <= 1'b0;
      alt_minus      <= 1'b0;
      alt_plus       <= 1'b0;
      k_seven        <= 1'b0;
      four_minus_ok  <= 1'b0;
      four_plus_ok   <= 1'b0;
      four_primary   <= 1'b0;
      four_alternate <= 1'b0;
      four_up        <= 1'b0;
      four_down      <= 1'b0;
    end else begin
      s_valid <= in_valid;
      s_comma <= in_comma;
      s_x     <= x;
      s_y     <= y;

      {six_minus_ok, six_plus_ok, six_k28, six_minus_up, six_plus_up,
       alt_minus, alt_plus, k_seven} <= six_class[7:0];
      {four_minus_ok, four_plus_ok, four_primary, four_alternate,
       four_up, four_down} <= four_class;
    end
  end

  // ==========================================================================
  // Stage 2: whole character at each disparity
  // ==========================================================================
  logic mid_minus, mid_plus;        // disparity between the sub-blocks
  logic ok_minus, ok_plus, is_k;

  assign mid_minus = six_minus_up;
  assign mid_plus  = six_plus_up;

  function automatic logic joined_ok(input logic mid);
    logic four_ok, alternate_needed;
    four_ok          = mid ? four_plus_ok : four_minus_ok;
    alternate_needed = mid ? alt_plus : alt_minus;
    if (!four_ok)                                                      return 1'b0;
    if (four_primary && (alternate_needed || six_k28))                 return 1'b0;
    if (four_alternate && !(alternate_needed || k_seven || six_k28))   return 1'b0;
    return 1'b1;
  endfunction

  assign ok_minus = six_minus_ok && joined_ok(mid_minus);
  assign ok_plus  = six_plus_ok && joined_ok(mid_plus);
  assign is_k     = six_k28 || (four_alternate && k_seven);

  function automatic logic after(input logic mid);
    if (four_up)   return 1'b1;
    if (four_down) return 1'b0;
    return mid;
  endfunction

  logic       pick_valid, pick_k, pick_comma;
  logic [7:0] pick_data;
  logic       match_minus, match_plus, next_minus, next_plus;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_valid  <= 1'b0;
      pick_k      <= 1'b0;
      pick_comma  <= 1'b0;
      pick_data   <= '0;
      match_minus <= 1'b0;
      match_plus  <= 1'b0;
      next_minus  <= 1'b0;
      next_plus   <= 1'b0;
    end else begin
      pick_valid  <= s_valid;
      pick_k      <= is_k;
      pick_comma  <= s_comma;
      pick_data   <= {s_y, s_x};
      match_minus <= ok_minus;
      match_plus  <= ok_plus;
      next_minus  <= after(mid_minus);
      next_plus   <= after(mid_plus);
    end
  end

  // ==========================================================================
  // Stage 3: pick by running disparity
  // ==========================================================================
  logic disparity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      disparity       <= 1'b0;
      char_valid      <= 1'b0;
      char_data       <= '0;
      char_k          <= 1'b0;
      char_comma      <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      char_valid <= pick_valid;
      char_data  <= pick_data;
      char_k     <= pick_k;
      char_comma <= pick_comma;
      if (pick_valid) begin
        disparity       <= disparity ? next_plus : next_minus;
        code_error      <= !match_minus && !match_plus;
        disparity_error <= disparity ? (!match_plus && match_minus) : (!match_minus && match_plus);
      end else begin
        code_error      <= 1'b0;
        disparity_error <= 1'b0;
      end
    end
  end

endmodule
