// ============================================================================
// link_word.sv : 16-bit word assembly, high byte first
// ============================================================================
// K28.5 only ever starts a word (the idle), so it sets the byte order. A
// high byte still waiting when K28.5 arrives is dropped.

module link_word (
  input  logic        clk,
  input  logic        rst,
  input  logic        char_valid,
  input  logic [7:0]  char_data,
  input  logic        char_k,
  input  logic        char_error,
  output logic        word_valid,
  output logic [15:0] word,
  output logic [1:0]  kflag,
  output logic        word_error
);

  logic       high_held, high_k, high_error;
  logic [7:0] high_data;
  logic       starts_word;

  assign starts_word = char_k && (char_data == 8'hBC);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      high_held  <= 1'b0;
      high_k     <= 1'b0;
      high_error <= 1'b0;
      high_data  <= '0;
      word_valid <= 1'b0;
      word       <= '0;
      kflag      <= '0;
      word_error <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (char_valid) begin
        if (high_held && !starts_word) begin
          high_held  <= 1'b0;
          word_valid <= 1'b1;
          word       <= {high_data, char_data};
          kflag      <= {high_k, char_k};
          word_error <= high_error | char_error;
        end else begin
          high_held  <= 1'b1;
          high_data  <= char_data;
          high_k     <= char_k;
          high_error <= char_error;
        end
      end
    end
  end

endmodule
