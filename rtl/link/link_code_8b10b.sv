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
  logic [5:0] six;
  logic [3:0] four;
  logic       k28, minus_flip, plus_flip, six_unbalanced, four_unbalanced, alternate;
  logic       six_flip, four_flip, disparity_mid;

  assign x   = data[4:0];
  assign y   = data[7:5];
  assign k28 = k && (x == 5'd28);

  // ==========================================================================
  // 5b/6b
  // ==========================================================================
  // Each block is held in the form whose bit a equals input bit A, which keeps
  // most code bits close to the input bits. The flags say when to complement
  // it at each running disparity.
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
      5'd28:   begin six = {5'b00111, k28}; minus_flip = 1'b0; plus_flip = k28; end
      5'd29:   begin six = 6'b101110; minus_flip = 1'b0; plus_flip = 1'b1; end
      5'd30:   begin six = 6'b011110; minus_flip = 1'b0; plus_flip = 1'b1; end
      default: begin six = 6'b101011; minus_flip = 1'b0; plus_flip = 1'b1; end
    endcase
  end

  // D.7 is balanced but still takes the complement at positive disparity
  assign six_flip       = disparity_in ? plus_flip : minus_flip;
  assign six_unbalanced = (minus_flip ^ plus_flip) && x != 5'd7;
  assign disparity_mid  = disparity_in ^ six_unbalanced;

  // ==========================================================================
  // 3b/4b
  // ==========================================================================
  // The alternate .7 avoids a run of five. K28 takes the complement of the
  // balanced codes too, so the comma keeps its shape after 110000.
  assign alternate = (y == 3'd7) &&
                     (k ||
                      (!disparity_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      ( disparity_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)));

  // bit h equals input bit H, as for the 6b block
  assign four = {y[0] && !alternate,
                 y[1] || y == 3'd0,
                 y[2],
                 (!y[2] && (y[0] ^ y[1])) || alternate};

  assign four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);
  assign four_flip       = (y == 3'd0 || y == 3'd4) ^
                           (disparity_mid ? (four_unbalanced || y == 3'd3)
                                          : (k28 && !four_unbalanced && y != 3'd3));

  assign code          = {six ^ {6{six_flip}}, four ^ {4{four_flip}}};
  assign disparity_out = disparity_mid ^ four_unbalanced;

endmodule
