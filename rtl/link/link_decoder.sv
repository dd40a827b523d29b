// ============================================================================
// link_decoder.sv : 8b/10b decoder with code and disparity checks
// ============================================================================
// The decode table gives each code's value, its validity at both running
// disparities and the disparity after it, and the running disparity picks one.
// A character is a code error when it is valid at neither disparity and a
// disparity error when it is valid only at the other one.

module link_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        code_valid,
  input  logic [9:0]  code,
  input  logic        comma,
  output logic [9:0]  table_code,
  input  logic [12:0] table_entry,
  output logic        char_valid,
  output logic [7:0]  char_data,
  output logic        char_k,
  output logic        char_comma,
  output logic        code_error,
  output logic        disparity_error
);

  // ==========================================================================
  // Table lookup, three cycles
  // ==========================================================================
  logic [2:0] look_valid, look_comma;

  assign table_code = code;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      look_valid <= '0;
      look_comma <= '0;
    end else begin
      look_valid <= {look_valid[1:0], code_valid};
      look_comma <= {look_comma[1:0], comma};
    end
  end

  // ==========================================================================
  // Pick by running disparity
  // ==========================================================================
  logic disparity, ok_minus, ok_plus, next_minus, next_plus;

  assign {ok_minus, ok_plus, next_minus, next_plus} = table_entry[3:0];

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
      char_valid <= look_valid[2];
      char_data  <= table_entry[11:4];
      char_k     <= table_entry[12];
      char_comma <= look_comma[2];
      if (look_valid[2]) begin
        disparity       <= disparity ? next_plus : next_minus;
        code_error      <= !ok_minus && !ok_plus;
        disparity_error <= disparity ? (!ok_plus && ok_minus) : (!ok_minus && ok_plus);
      end else begin
        code_error      <= 1'b0;
        disparity_error <= 1'b0;
      end
    end
  end

endmodule
