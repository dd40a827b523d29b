// ============================================================================
// link_rx_x1.sv : 240 Mb/s lane receiver, core clock
// ============================================================================

module link_rx_x1 #(
  parameter int DWELL_CHARS   = 128,
  parameter bit INTERNAL_SCAN = 1'b1   // 0: the scan is shared and outside
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pin,
  output logic                   word_valid,
  output logic [15:0]            word,
  output logic [1:0]             kflag,
  output logic                   code_error,
  output logic                   word_idle,
  output logic                   word_sof,
  output logic                   word_eof,
  output logic                   locked,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_request,
  input  logic [4:0]             scan_k,
  output logic                   scan_result_valid,
  output logic [6:0]             scan_result_tap,
  output logic [15:0]            scan_result_count,
  output logic                   scan_char_valid,
  output logic                   scan_char_error,
  output logic                   scan_char_comma,
  input  logic                   scan_active,
  input  logic                   scan_loadn,
  input  logic                   scan_move,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   record_valid,
  output srp_pkg::train_record_t record,
  output logic                   char_code_error,
  output logic                   char_disparity_error
);

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic delay_loadn, delay_move, loadn_stage, move_stage;
  logic pin_delayed;
  logic rise_bit, fall_bit;
  logic [1:0] bit_stage [2];

  // default DEL_MODE and DEL_VALUE, tap 0 after LOADN
  DELAYF u_delay (
    .A         (pin),
    .LOADN     (loadn_stage),
    .MOVE      (move_stage),
    .DIRECTION (1'b0),
    .Z         (pin_delayed),
    .CFLAG     ()
  );

  IDDRX1F u_iddr (
    .D    (pin_delayed),
    .SCLK (clk),
    .RST  (rst),
    .Q0   (rise_bit),
    .Q1   (fall_bit)
  );

  // The pin sits at the edge and the lane logic near the centre of the die,
  // so the bits and the delay controls cross in registered stages.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bit_stage[0] <= '0;
      bit_stage[1] <= '0;
      loadn_stage  <= 1'b1;
      move_stage   <= 1'b0;
    end else begin
      bit_stage[0] <= {fall_bit, rise_bit};
      bit_stage[1] <= bit_stage[0];
      loadn_stage  <= delay_loadn;
      move_stage   <= delay_move;
    end
  end

  // ==========================================================================
  // Lane
  // ==========================================================================
  logic        char_valid, char_error, char_comma, lock_enable;
  logic        char_code, char_disparity;
  logic        trainer_loadn, trainer_move, scanning, scan_delay_loadn, scan_delay_move;
  logic        assembled_valid, assembled_error, link_locked;
  logic        assembled_idle, assembled_sof, assembled_eof;
  logic [15:0] assembled_word;
  logic [1:0]  assembled_kflag;
  logic [9:0]  table_code;
  logic [12:0] table_entry;

  link_decode_table u_table (
    .clk     (clk),
    .rst     (rst),
    .code_a  (table_code),
    .entry_a (table_entry),
    .code_b  (10'd0),
    .entry_b ()
  );

  link_receiver #(.BITS (2)) u_receiver (
    .clk         (clk),
    .rst         (rst),
    .bits        (bit_stage[1]),
    .table_code  (table_code),
    .table_entry (table_entry),
    .char_valid  (char_valid),
    .char_error  (char_error),
    .code_error      (char_code),
    .disparity_error (char_disparity),
    .char_comma  (char_comma),
    .lock_enable (lock_enable && !scanning),
    .word_valid  (assembled_valid),
    .word        (assembled_word),
    .kflag       (assembled_kflag),
    .word_error  (assembled_error),
    .word_idle   (assembled_idle),
    .word_sof    (assembled_sof),
    .word_eof    (assembled_eof),
    .locked      (link_locked)
  );

  // ==========================================================================
  // Delay training and long scan
  // ==========================================================================
  // One UI is 167 taps of 25 ps, more than the delay line holds, so the
  // whole line is scanned in coarse steps. The retrain wait covers 128 words.
  link_trainer #(
    .SCAN_TAPS    (128),
    .STEP_TAPS    (8),
    .TAP_CHARS    (8),
    .DWELL_CHARS  (DWELL_CHARS),
    .COMMA_WAIT   (1024),
    .RETRAIN_WAIT (2048)
  ) u_trainer (
    .clk          (clk),
    .rst          (rst),
    .char_valid   (char_valid),
    .char_error   (char_error),
    .char_comma   (char_comma),
    .locked       (link_locked),
    .hold         (scanning),
    .lock_enable  (lock_enable),
    .delay_loadn  (trainer_loadn),
    .delay_move   (trainer_move),
    .record_valid (record_valid),
    .record       (record)
  );

  assign scan_char_valid = char_valid;
  assign scan_char_error = char_error;
  assign scan_char_comma = char_comma;

  if (INTERNAL_SCAN) begin : g_scan
    link_scan #(
      .SCAN_TAPS  (srp_pkg::LINK_SCAN_TAPS),
      .COMMA_WAIT (1024),
      .SETTLE     (16)
    ) u_scan (
      .clk          (clk),
      .rst          (rst),
      .request      (scan_request),
      .k            (scan_k),
      .char_valid   (char_valid),
      .char_error   (char_error),
      .char_comma   (char_comma),
      .active       (scanning),
      .delay_loadn  (scan_delay_loadn),
      .delay_move   (scan_delay_move),
      .result_valid (scan_result_valid),
      .result_tap   (scan_result_tap),
      .result_count (scan_result_count)
    );
  end else begin : g_shared_scan
    assign scanning          = scan_active;
    assign scan_delay_loadn  = scan_loadn;
    assign scan_delay_move   = scan_move;
    assign scan_result_valid = 1'b0;
    assign scan_result_tap   = '0;
    assign scan_result_count = '0;
  end

  // the scan has the delay while it runs
  assign delay_loadn = scanning ? scan_delay_loadn : trainer_loadn;
  assign delay_move  = scanning ? scan_delay_move  : trainer_move;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid           <= 1'b0;
      word                 <= '0;
      kflag                <= '0;
      code_error           <= 1'b0;
      word_idle            <= 1'b0;
      word_sof             <= 1'b0;
      word_eof             <= 1'b0;
      locked               <= 1'b0;
      char_code_error      <= 1'b0;
      char_disparity_error <= 1'b0;
    end else begin
      word_valid           <= assembled_valid & link_locked;
      word                 <= assembled_word;
      kflag                <= assembled_kflag;
      code_error           <= assembled_valid & link_locked & assembled_error;
      word_idle            <= assembled_idle;
      word_sof             <= assembled_sof;
      word_eof             <= assembled_eof;
      locked               <= link_locked;
      char_code_error      <= char_code & link_locked;
      char_disparity_error <= char_disparity & link_locked;
    end
  end

endmodule
