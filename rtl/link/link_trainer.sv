// ============================================================================
// link_trainer.sv : input delay training and lock supervision of one lane
// ============================================================================
// The delay is tried from tap 0 in steps of STEP_TAPS up to SCAN_TAPS. A test
// point is good when TAP_CHARS characters in a row decode without error. A bad
// point can leave the aligner one bit off, so the point after it first waits
// for a comma. The tap is then set to the centre of the longest run of good
// points and the lock logic is enabled. An error within the first DWELL_CHARS
// characters after the next comma, or RETRAIN_WAIT cycles without lock, start
// the training again.

module link_trainer #(
  parameter int SCAN_TAPS    = 96,
  parameter int STEP_TAPS    = 4,
  parameter int TAP_CHARS    = 16,
  parameter int DWELL_CHARS  = 128,
  parameter int COMMA_WAIT   = 2048,
  parameter int RETRAIN_WAIT = 3072
) (
  input  logic clk,
  input  logic rst,
  input  logic char_valid,
  input  logic char_error,
  input  logic char_comma,
  input  logic locked,
  output logic lock_enable,
  output logic delay_loadn,
  output logic delay_move
);

  localparam int LAST_TAP     = ((SCAN_TAPS - 1) / STEP_TAPS) * STEP_TAPS;
  localparam int POINTS       = LAST_TAP / STEP_TAPS + 1;
  localparam int LOAD_CYCLES  = 4;
  localparam int SETTLE       = 16;
  localparam int LONGEST_WAIT = (COMMA_WAIT > RETRAIN_WAIT) ? COMMA_WAIT : RETRAIN_WAIT;
  localparam int MOST_CHARS   = (TAP_CHARS > DWELL_CHARS) ? TAP_CHARS : DWELL_CHARS;

  // Counters run down to -1, so their sign bit ends a wait without a compare.
  localparam int WAIT_BITS    = $clog2(LONGEST_WAIT) + 1;
  localparam int PAUSE_BITS   = $clog2(SETTLE) + 1;
  localparam int CHAR_BITS    = $clog2(MOST_CHARS) + 1;
  localparam int POINT_BITS   = $clog2(POINTS + 1) + 1;

  typedef enum logic [2:0] {
    LOAD, MOVE, SETTLE_TAP, SEEK, TEST, RECORD, PLACE, HOLD
  } state_t;

  state_t                 state;
  logic [PAUSE_BITS-1:0]  pause;
  logic [WAIT_BITS-1:0]   countdown;
  logic [CHAR_BITS-1:0]   chars_left;
  logic [POINT_BITS-1:0]  points_left;
  logic [7:0]             steps_left;
  logic [6:0]             tap, target;
  logic                   paused, expired, chars_done, steps_done, last_point;
  logic                   move_gap, placing, aligned, point_good, keep_point;
  logic                   check_armed, check_done;
  logic [6:0]             run_start, best_start, best_end;
  logic [POINT_BITS-2:0]  run_length, best_length;

  // characters, registered to keep the decoder off the state logic
  logic seen_valid, seen_error, seen_comma;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seen_valid <= 1'b0;
      seen_error <= 1'b0;
      seen_comma <= 1'b0;
    end else begin
      seen_valid <= char_valid;
      seen_error <= char_valid && char_error;
      seen_comma <= char_valid && char_comma;
    end
  end

  assign paused     = !pause[PAUSE_BITS-1];
  assign expired    = countdown[WAIT_BITS-1];
  assign chars_done = chars_left[CHAR_BITS-1];
  assign steps_done = steps_left[7];
  assign last_point = points_left[POINT_BITS-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= LOAD;
      pause       <= PAUSE_BITS'(LOAD_CYCLES - 1);
      countdown   <= '1;
      chars_left  <= '0;
      points_left <= '0;
      steps_left  <= '1;
      tap         <= '0;
      target      <= '0;
      move_gap    <= 1'b0;
      placing     <= 1'b0;
      aligned     <= 1'b0;
      point_good  <= 1'b0;
      keep_point  <= 1'b0;
      check_armed <= 1'b0;
      check_done  <= 1'b0;
      run_start   <= '0;
      best_start  <= '0;
      best_end    <= '0;
      run_length  <= '0;
      best_length <= '0;
      lock_enable <= 1'b0;
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
      keep_point  <= 1'b0;
      if (paused)   pause     <= pause - 1'b1;
      if (!expired) countdown <= countdown - 1'b1;

      // longest run so far, one cycle after the point is recorded
      if (keep_point && run_length > best_length) begin
        best_length <= run_length;
        best_start  <= run_start;
        best_end    <= tap;
      end

      case (state)
        // tap 0, then either a fresh scan or the steps to the chosen tap
        LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          aligned     <= 1'b0;
          steps_left  <= placing ? {1'b0, target} - 8'd1 : '1;
          points_left <= POINT_BITS'(POINTS - 2);
          if (!placing) begin
            run_length  <= '0;
            best_length <= '0;
          end
          if (!paused) begin
            delay_loadn <= 1'b1;
            state       <= MOVE;
          end
        end

        // one MOVE pulse every second cycle
        MOVE: begin
          move_gap <= !move_gap && !steps_done;
          if (steps_done) begin
            pause <= PAUSE_BITS'(SETTLE - 1);
            state <= SETTLE_TAP;
          end else if (!move_gap) begin
            delay_move <= 1'b1;
            tap        <= tap + 7'd1;
            steps_left <= steps_left - 8'd1;
          end
        end

        SETTLE_TAP: begin
          chars_left  <= placing ? CHAR_BITS'(DWELL_CHARS - 2) : CHAR_BITS'(TAP_CHARS - 2);
          check_armed <= 1'b0;
          check_done  <= 1'b0;
          if (!paused) begin
            if (placing) begin
              lock_enable <= 1'b1;
              countdown   <= WAIT_BITS'(RETRAIN_WAIT - 1);
              state       <= HOLD;
            end else if (aligned) begin
              state <= TEST;
            end else begin
              countdown <= WAIT_BITS'(COMMA_WAIT - 1);
              state     <= SEEK;
            end
          end
        end

        SEEK: begin
          if (seen_comma) begin
            state <= TEST;
          end else if (expired) begin
            point_good <= 1'b0;
            state      <= RECORD;
          end
        end

        TEST: begin
          if (seen_valid) begin
            chars_left <= chars_left - 1'b1;
            if (seen_error || chars_done) begin
              point_good <= !seen_error;
              state      <= RECORD;
            end
          end
        end

        RECORD: begin
          aligned     <= point_good;
          keep_point  <= 1'b1;
          points_left <= points_left - 1'b1;
          steps_left  <= 8'(STEP_TAPS - 1);
          if (point_good) begin
            if (run_length == '0) run_start <= tap;
            run_length <= run_length + 1'b1;
          end else begin
            run_length <= '0;
          end
          if (last_point) state <= PLACE;
          else            state <= MOVE;
        end

        // centre of the longest run, nothing good means scan again
        PLACE: begin
          target <= 7'((8'(best_start) + 8'(best_end)) >> 1);
          if (!keep_point) begin
            placing <= (best_length != '0);
            pause   <= PAUSE_BITS'(LOAD_CYCLES - 1);
            state   <= LOAD;
          end
        end

        // trained, the lock logic runs
        HOLD: begin
          if (locked) countdown <= WAIT_BITS'(RETRAIN_WAIT - 1);
          if (seen_comma) check_armed <= 1'b1;
          if (check_armed && seen_valid && !check_done) begin
            chars_left <= chars_left - 1'b1;
            if (chars_done) check_done <= 1'b1;
          end

          if ((expired && !locked) || (check_armed && !check_done && seen_error)) begin
            lock_enable <= 1'b0;
            placing     <= 1'b0;
            pause       <= PAUSE_BITS'(LOAD_CYCLES - 1);
            state       <= LOAD;
          end
        end

        default: state <= LOAD;
      endcase
    end
  end

endmodule
