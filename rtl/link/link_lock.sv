// ============================================================================
// link_lock.sv : lane lock from idles and character errors
// ============================================================================
// Lock needs 128 words in a row without a character error, at least one of
// them an idle, so a lane busy with frames can still relock. The count of
// clean words runs down to -1, so its sign bit tells when there are enough.
// Lock is lost at a code error when the three code errors before it all lie
// within the last 255 characters, that is four code errors within 256
// characters. Disparity errors count only against acquisition. Each error
// keeps its character number modulo 256, and it stops counting when that
// number comes round again.

module link_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        char_valid,
  input  logic        code_error,
  input  logic        word_valid,
  input  logic        word_idle,
  input  logic        word_error,
  output logic        locked
);

  localparam int LOCK_WORDS = 128;

  logic [7:0] needed;
  logic       idle_seen;
  logic [7:0] now, next;
  logic [7:0] stamp [3];    // the last three code errors, newest first
  logic [2:0] recent;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      locked    <= 1'b0;
      needed    <= 8'(LOCK_WORDS - 2);
      idle_seen <= 1'b0;
      now      <= '0;
      next     <= 8'd1;
      recent   <= '0;
      for (int i = 0; i < 3; i++) stamp[i] <= '0;
    end else if (!enable) begin
      locked    <= 1'b0;
      needed    <= 8'(LOCK_WORDS - 2);
      idle_seen <= 1'b0;
      recent    <= '0;
    end else begin
      // acquisition
      if (!locked && word_valid) begin
        if (word_error) begin
          needed    <= 8'(LOCK_WORDS - 2);
          idle_seen <= 1'b0;
        end else if (needed[7] && (idle_seen || word_idle)) begin
          locked    <= 1'b1;
          needed    <= 8'(LOCK_WORDS - 2);
          idle_seen <= 1'b0;
        end else begin
          if (word_idle) idle_seen <= 1'b1;
          if (!needed[7]) needed <= needed - 8'd1;
        end
      end

      // error window
      if (char_valid) begin
        // next is kept as a register, off the compare path
        now  <= next;
        next <= next + 8'd1;
        if (code_error) begin
          if (locked && recent[2]) locked <= 1'b0;
          stamp[2]  <= stamp[1];
          stamp[1]  <= stamp[0];
          stamp[0]  <= now;
          recent    <= {recent[1] && stamp[1] != next, recent[0] && stamp[0] != next, 1'b1};
        end else begin
          for (int i = 0; i < 3; i++)
            if (stamp[i] == next) recent[i] <= 1'b0;
        end
      end
    end
  end

endmodule
