// ============================================================================
// lane_rx.sv : one frame lane, pin to lane FIFO
// ============================================================================

module lane_rx #(
  parameter logic [4:0] UNIT = 5'd0
) (
  // pin side
  input  logic        eclk,
  input  logic        sclk,
  input  logic        rst_sclk,
  input  logic        rst_gear,
  input  logic        pin,
  output logic [9:0]  table_code,
  input  logic [12:0] table_entry,

  // delay training
  output logic        char_valid,
  output logic        char_error,
  output logic        char_comma,
  output logic        locked,
  input  logic        lock_enable,
  input  logic        delay_loadn,
  input  logic        delay_move,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        frm_valid,
  output logic [17:0] frm_entry,
  input  logic        frm_ready,
  output logic        locked_core,
  output logic        frame_good_core,
  output logic        frame_bad_core,
  output logic [7:0]  code_count_core,
  output logic [7:0]  disparity_count_core
);

  // ==========================================================================
  // Capture, four bits per SCLK
  // ==========================================================================
  // The gearing reset comes from the start-up sequence in the core domain and
  // is released only while the edge clock is stopped.
  logic       pin_delayed;
  logic [3:0] capture;

  // default DEL_MODE and DEL_VALUE, tap 0 after LOADN
  DELAYF u_delay (
    .A         (pin),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (1'b0),
    .Z         (pin_delayed),
    .CFLAG     ()
  );

  IDDRX2F u_iddr (
    .D       (pin_delayed),
    .SCLK    (sclk),
    .ECLK    (eclk),
    .RST     (rst_gear),
    .ALIGNWD (1'b0),
    .Q3      (capture[3]),
    .Q2      (capture[2]),
    .Q1      (capture[1]),
    .Q0      (capture[0])
  );

  // ==========================================================================
  // Link layer
  // ==========================================================================
  logic        word_valid, word_error, word_idle, word_sof, word_eof;
  logic        code_error, disparity_error;
  logic [15:0] word;
  logic [1:0]  kflag;

  link_receiver #(.BITS (4)) u_receiver (
    .clk         (sclk),
    .rst         (rst_sclk),
    .bits        (capture),
    .table_code  (table_code),
    .table_entry (table_entry),
    .char_valid  (char_valid),
    .char_error  (char_error),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .char_comma  (char_comma),
    .lock_enable (lock_enable),
    .word_valid  (word_valid),
    .word        (word),
    .kflag       (kflag),
    .word_error  (word_error),
    .word_idle   (word_idle),
    .word_sof    (word_sof),
    .word_eof    (word_eof),
    .locked      (locked)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic        fifo_write, fifo_commit, fifo_rollback;
  logic [17:0] fifo_entry;
  logic [10:0] fifo_free;
  logic        frame_good, frame_bad;

  lane_framer #(.UNIT (UNIT)) u_framer (
    .clk           (sclk),
    .rst           (rst_sclk),
    .locked        (locked),
    .word_valid    (word_valid & locked),
    .word          (word),
    .kflag         (kflag),
    .word_error    (word_error),
    .word_idle     (word_idle),
    .word_sof      (word_sof),
    .word_eof      (word_eof),
    .fifo_write    (fifo_write),
    .fifo_entry    (fifo_entry),
    .fifo_commit   (fifo_commit),
    .fifo_rollback (fifo_rollback),
    .fifo_free     (fifo_free),
    .frame_good    (frame_good),
    .frame_bad     (frame_bad)
  );

  // ==========================================================================
  // Lane FIFO, one block RAM
  // ==========================================================================
  logic        fifo_empty;

  cdc_fifo #(
    .WIDTH     (18),
    .ADDR_BITS (10),
    .COMMIT    (1'b1)
  ) u_fifo (
    .wr_clk      (sclk),
    .wr_rst      (rst_sclk),
    .wr_en       (fifo_write),
    .wr_data     (fifo_entry),
    .wr_full     (),
    .wr_commit   (fifo_commit),
    .wr_rollback (fifo_rollback),
    .wr_free     (fifo_free),
    .rd_clk      (clk_core),
    .rd_rst      (rst_core),
    .rd_en       (frm_valid & frm_ready),
    .rd_data     (frm_entry),
    .rd_empty    (fifo_empty),
    .rd_count    ()
  );

  assign frm_valid = !fifo_empty;

  // ==========================================================================
  // Character error counts
  // ==========================================================================
  // Counted only while locked, which still takes the errors that unlock the
  // lane. The counts step in Gray code itself, so that each step changes one
  // bit at the synchronizer, and a step comes at most once a character. The
  // parity of each count is kept beside it to keep the step logic shallow.
  function automatic logic [7:0] gray_step(input logic [7:0] gray, input logic parity);
    logic [7:0] step;
    step[0] = !parity;
    for (int b = 1; b < 7; b++) step[b] = parity && gray[b - 1] && (gray & 8'((1 << (b - 1)) - 1)) == '0;
    step[7] = parity && (gray[6] || gray[7]) && gray[5:0] == '0;
    return gray ^ step;
  endfunction

  logic [7:0] code_gray, disparity_gray;
  logic       code_parity, disparity_parity;

  always_ff @(posedge sclk or posedge rst_sclk) begin
    if (rst_sclk) begin
      code_gray        <= '0;
      disparity_gray   <= '0;
      code_parity      <= 1'b0;
      disparity_parity <= 1'b0;
    end else begin
      if (char_valid && code_error && locked) begin
        code_gray   <= gray_step(code_gray, code_parity);
        code_parity <= !code_parity;
      end
      if (char_valid && disparity_error && locked) begin
        disparity_gray   <= gray_step(disparity_gray, disparity_parity);
        disparity_parity <= !disparity_parity;
      end
    end
  end

  // ==========================================================================
  // Status into the core domain
  // ==========================================================================
  cdc_sync u_locked_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (locked),
    .q   (locked_core)
  );

  logic [7:0] code_gray_core, disparity_gray_core;

  cdc_sync #(.WIDTH (8)) u_code_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (code_gray),
    .q   (code_gray_core)
  );

  cdc_sync #(.WIDTH (8)) u_disparity_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (disparity_gray),
    .q   (disparity_gray_core)
  );

  for (genvar b = 0; b < 8; b++) begin : g_binary
    assign code_count_core[b]      = ^(code_gray_core >> b);
    assign disparity_count_core[b] = ^(disparity_gray_core >> b);
  end

  cdc_pulse u_good_pulse (
    .clk_src   (sclk),
    .rst_src   (rst_sclk),
    .pulse_src (frame_good),
    .clk_dst   (clk_core),
    .rst_dst   (rst_core),
    .pulse_dst (frame_good_core)
  );

  cdc_pulse u_bad_pulse (
    .clk_src   (sclk),
    .rst_src   (rst_sclk),
    .pulse_src (frame_bad),
    .clk_dst   (clk_core),
    .rst_dst   (rst_core),
    .pulse_dst (frame_bad_core)
  );

endmodule
