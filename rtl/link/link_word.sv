// ============================================================================
// link_word.sv : 16-bit word assembly, high byte first
// ============================================================================
// K28.5 only ever starts a word (the idle), so it sets the byte order. A
// high byte still waiting when K28.5 arrives is dropped. The idle, SOF and
// EOF flags mark clean control words, so that the logic after this needs no
// wide compares of its own.

module link_word
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        char_valid,
  input  logic [7:0]  char_data,
  input  logic        char_k,
  input  logic        char_error,
  output logic        word_valid,
  output logic [15:0] word,
  output logic [1:0]  kflag,
  output logic        word_error,
  output logic        word_idle,
  output logic        word_sof,
  output logic        word_eof
);

  logic       high_held, high_k, high_error;
  logic [7:0] high_data;
  logic       starts_word, clean_pair;

  assign starts_word = char_k && (char_data == 8'hBC);
  assign clean_pair  = !high_error && !char_error;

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
      word_idle  <= 1'b0;
      word_sof   <= 1'b0;
      word_eof   <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (char_valid) begin
        if (high_held && !starts_word) begin
          high_held  <= 1'b0;
          word_valid <= 1'b1;
          word       <= {high_data, char_data};
          kflag      <= {high_k, char_k};
          word_error <= high_error | char_error;
          word_idle  <= clean_pair && {high_k, char_k} == KFLAG_IDLE && {high_data, char_data} == WORD_IDLE;
          word_sof   <= clean_pair && {high_k, char_k} == KFLAG_SOF  && {high_data, char_data} == WORD_SOF;
          word_eof   <= clean_pair && {high_k, char_k} == KFLAG_EOF  && {high_data, char_data} == WORD_EOF;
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
