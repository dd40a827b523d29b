// ============================================================================
// link_code_8b10b.sv : 8b/10b character encoding table
// ============================================================================
// code[9:0] is abcdei fghj with bit a in code[9], the first bit on the line.
// disparity is 1 for a positive running disparity.

module link_code_8b10b (
  input  logic [7:0] data,
  input  logic       k,
  input  logic       disparity_in,
  output logic [9:0] code,
  output logic       disparity_out
);

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_minus, six;
  logic [3:0] four_minus, four;
  logic       k28, alternate, flip, disparity_mid;

  assign x   = data[4:0];
  assign y   = data[7:5];
  assign k28 = k && (x == 5'd28);

  // ==========================================================================
  // 5b/6b, form used at negative disparity
  // ==========================================================================
  always_comb begin
    case (x)
      5'd0:  six_minus = 6'b100111;
      5'd1:  six_minus = 6'b011101;
      5'd2:  six_minus = 6'b101101;
      5'd3:  six_minus = 6'b110001;
      5'd4:  six_minus = 6'b110101;
      5'd5:  six_minus = 6'b101001;
      5'd6:  six_minus = 6'b011001;
      5'd7:  six_minus = 6'b111000;
      5'd8:  six_minus = 6'b111001;
      5'd9:  six_minus = 6'b100101;
      5'd10: six_minus = 6'b010101;
      5'd11: six_minus = 6'b110100;
      5'd12: six_minus = 6'b001101;
      5'd13: six_minus = 6'b101100;
      5'd14: six_minus = 6'b011100;
      5'd15: six_minus = 6'b010111;
      5'd16: six_minus = 6'b011011;
      5'd17: six_minus = 6'b100011;
      5'd18: six_minus = 6'b010011;
      5'd19: six_minus = 6'b110010;
      5'd20: six_minus = 6'b001011;
      5'd21: six_minus = 6'b101010;
      5'd22: six_minus = 6'b011010;
      5'd23: six_minus = 6'b111010;
      5'd24: six_minus = 6'b110011;
      5'd25: six_minus = 6'b100110;
      5'd26: six_minus = 6'b010110;
      5'd27: six_minus = 6'b110110;
      5'd28: six_minus = k28 ? 6'b001111 : 6'b001110;
      5'd29: six_minus = 6'b101110;
      5'd30: six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  end

  // unbalanced blocks and D.7 take the complement at positive disparity
  always_comb begin
    if (disparity_in && ($countones(six_minus) != 3 || x == 5'd7))
      six = ~six_minus;
    else
      six = six_minus;
  end

  assign disparity_mid = ($countones(six) == 3) ? disparity_in : ($countones(six) > 3);

  // ==========================================================================
  // 3b/4b, form used at negative disparity
  // ==========================================================================
  // The alternate .7 avoids a run of five. K28 takes the complement of the
  // balanced codes too, so the comma keeps its shape after 110000.
  always_comb begin
    alternate = (y == 3'd7) &&
                (k ||
                 (!disparity_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                 ( disparity_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    case (y)
      3'd0:    four_minus = 4'b1011;
      3'd1:    four_minus = 4'b1001;
      3'd2:    four_minus = 4'b0101;
      3'd3:    four_minus = 4'b1100;
      3'd4:    four_minus = 4'b1101;
      3'd5:    four_minus = 4'b1010;
      3'd6:    four_minus = 4'b0110;
      default: four_minus = alternate ? 4'b0111 : 4'b1110;
    endcase
    if (disparity_mid)
      flip = ($countones(four_minus) != 2) || (y == 3'd3);
    else
      flip = k28 && ($countones(four_minus) == 2) && (y != 3'd3);
    four = flip ? ~four_minus : four_minus;
  end

  assign code          = {six, four};
  assign disparity_out = ($countones(four) == 2) ? ((four == 4'b0011) ? 1'b1 :
                                                    (four == 4'b1100) ? 1'b0 : disparity_mid)
                                                 : ($countones(four) > 2);

endmodule
