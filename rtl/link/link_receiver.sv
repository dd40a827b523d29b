// ============================================================================
// link_receiver.sv : alignment, decoding, words and lock of one lane
// ============================================================================
// The characters go out to the delay trainer, which enables the lock logic
// once the lane has its tap. The decode table sits outside, so that two lanes
// can share one block RAM.

module link_receiver #(
  parameter int BITS = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] bits,
  output logic [9:0]      table_code,
  input  logic [12:0]     table_entry,
  output logic            char_valid,
  output logic            char_error,
  output logic            code_error,
  output logic            disparity_error,
  output logic            char_comma,
  input  logic            lock_enable,
  output logic            word_valid,
  output logic [15:0]     word,
  output logic [1:0]      kflag,
  output logic            word_error,
  output logic            word_idle,
  output logic            word_sof,
  output logic            word_eof,
  output logic            locked
);

  // ==========================================================================
  // Characters
  // ==========================================================================
  logic [BITS-1:0] line_bits;
  logic            realign;
  logic            code_valid, code_comma;
  logic [9:0]      code;
  logic            char_k;
  logic [7:0]      char_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) line_bits <= '0;
    else     line_bits <= bits;
  end

  link_aligner #(.BITS (BITS)) u_aligner (
    .clk        (clk),
    .rst        (rst),
    .bits       (line_bits),
    .realign    (realign),
    .code_valid (code_valid),
    .code       (code),
    .comma      (code_comma)
  );

  link_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .code_valid      (code_valid),
    .code            (code),
    .comma           (code_comma),
    .table_code      (table_code),
    .table_entry     (table_entry),
    .char_valid      (char_valid),
    .char_data       (char_data),
    .char_k          (char_k),
    .char_comma      (char_comma),
    .code_error      (code_error),
    .disparity_error (disparity_error)
  );

  assign char_error = code_error | disparity_error;

  // ==========================================================================
  // Words
  // ==========================================================================
  link_word u_word (
    .clk        (clk),
    .rst        (rst),
    .char_valid (char_valid),
    .char_data  (char_data),
    .char_k     (char_k),
    .char_error (char_error),
    .word_valid (word_valid),
    .word       (word),
    .kflag      (kflag),
    .word_error (word_error),
    .word_idle  (word_idle),
    .word_sof   (word_sof),
    .word_eof   (word_eof)
  );

  // ==========================================================================
  // Lock
  // ==========================================================================
  // Realignment on any comma is allowed only while the lane is not locked.
  assign realign = !locked;

  link_lock u_lock (
    .clk        (clk),
    .rst        (rst),
    .enable     (lock_enable),
    .char_valid (char_valid),
    .code_error (code_error),
    .word_valid (word_valid),
    .word_idle  (word_idle),
    .word_error (word_error),
    .locked     (locked)
  );

endmodule
