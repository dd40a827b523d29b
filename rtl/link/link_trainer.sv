// ============================================================================
// link_trainer.sv : input delay training and lock supervision of one lane
// ============================================================================
// The delay is tried from tap 0 in steps of STEP_TAPS up to SCAN_TAPS. A test
// point is good when TAP_CHARS characters in a row decode without error. A bad
// point can leave the aligner one bit off, so the point after it first waits
// for a comma. The tap is then set to the centre of the longest run of good
// points and the lock logic is enabled. An error within the first DWELL_CHARS
// characters after the next comma, or RETRAIN_WAIT cycles without lock, start
// the training again. While hold is set the lane belongs to another unit,
// and when it falls the lane is trained again as after an unlock.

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
  input  logic hold,
  output logic lock_enable,
  output logic delay_loadn,
  output logic delay_move,
  output logic record_valid,
  output srp_pkg::train_record_t record
);

  // STEP_TAPS must be a power of two of at least 2
  localparam int STEP_BITS    = $clog2(STEP_TAPS);
  localparam int LAST_TAP     = ((SCAN_TAPS - 1) / STEP_TAPS) * STEP_TAPS;
  localparam int POINT_BITS   = 7 - STEP_BITS;
  localparam int POINTS       = LAST_TAP / STEP_TAPS + 1;
  localparam int LENGTH_BITS  = $clog2(POINTS + 1);
  localparam int LOAD_CYCLES  = 16;
  localparam int SETTLE       = 16;
  localparam int LONGEST_WAIT = (COMMA_WAIT > RETRAIN_WAIT) ? COMMA_WAIT : RETRAIN_WAIT;
  localparam int MOST_CHARS   = (TAP_CHARS > DWELL_CHARS) ? TAP_CHARS : DWELL_CHARS;
  localparam int MOST_COUNT   = (MOST_CHARS > SETTLE) ? MOST_CHARS : SETTLE;

  // Counters run down to -1, so their sign bit ends a wait without a compare.
  localparam int WAIT_BITS    = $clog2(LONGEST_WAIT) + 1;
  localparam int COUNT_BITS   = $clog2(MOST_COUNT) + 1;

  typedef enum logic [2:0] {
    LOAD, MOVE, SETTLE_TAP, SEEK, TEST, RECORD, PLACE, TRAINED
  } state_t;

  state_t                 state;
  logic [WAIT_BITS-1:0]   countdown;
  logic [COUNT_BITS-1:0]  count;
  logic [6:0]             tap, target;
  logic                   expired, counted, moved, last_point;
  logic                   move_gap, placing, aligned, point_good;
  logic                   check_armed, check_done;
  logic [POINT_BITS-1:0]  point, run_start, best_first, best_last;
  logic [LENGTH_BITS-1:0] run_length, best_length;
  logic [POINT_BITS:0]    best_sum;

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

  assign expired    = countdown[WAIT_BITS-1];
  assign counted    = count[COUNT_BITS-1];
  assign point      = tap[6:STEP_BITS];

  // the centre of the best run, in taps
  assign target = 7'({best_sum, {STEP_BITS{1'b0}}} >> 1);

  // A scan step ends on the next point, placing ends on the target. Both
  // compares are registered, because they are only read where the tap has
  // held for a cycle: a move pulse leaves a gap cycle in MOVE, and RECORD
  // follows SEEK or TEST, which never move the tap.
  always_ff @(posedge clk) begin
    moved      <= placing ? (tap == target) : (tap[STEP_BITS-1:0] == '0);
    last_point <= tap == 7'(LAST_TAP);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic step_move;

  // a move pulse goes out in every second MOVE cycle until the step ends,
  // and the first one of a scan step already in RECORD
  assign step_move = (state == MOVE && !move_gap && !moved) || (state == RECORD && !last_point);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= LOAD;
      count       <= COUNT_BITS'(LOAD_CYCLES - 1);
      move_gap    <= 1'b0;
      placing     <= 1'b0;
      aligned     <= 1'b0;
      point_good  <= 1'b0;
      check_armed <= 1'b0;
      check_done  <= 1'b0;
      lock_enable  <= 1'b0;
      delay_loadn  <= 1'b1;
      delay_move   <= 1'b0;
      record_valid <= 1'b0;
      record       <= '0;
    end else begin
      delay_loadn  <= 1'b1;
      delay_move   <= step_move;
      record_valid <= 1'b0;

      case (state)
        // tap 0, then either a fresh scan or the steps to the chosen tap
        LOAD: begin
          delay_loadn <= 1'b0;
          aligned     <= 1'b0;
          move_gap    <= 1'b0;
          count       <= count - 1'b1;
          if (counted) begin
            delay_loadn <= 1'b1;
            state       <= MOVE;
          end
        end

        MOVE: begin
          move_gap <= !move_gap;
          count    <= COUNT_BITS'(SETTLE - 1);
          if (moved && !move_gap) state <= SETTLE_TAP;
        end

        SETTLE_TAP: begin
          count       <= count - 1'b1;
          check_armed <= 1'b0;
          check_done  <= 1'b0;
          if (counted) begin
            count <= placing ? COUNT_BITS'(DWELL_CHARS - 2) : COUNT_BITS'(TAP_CHARS - 2);
            if (placing) begin
              lock_enable <= 1'b1;
              state       <= TRAINED;
            end else if (aligned) begin
              state <= TEST;
            end else begin
              state <= SEEK;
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
            count <= count - 1'b1;
            if (seen_error || counted) begin
              point_good <= !seen_error;
              state      <= RECORD;
            end
          end
        end

        RECORD: begin
          aligned  <= point_good;
          move_gap <= 1'b1;
          if (last_point) state <= PLACE;
          else            state <= MOVE;
        end

        // centre of the longest run, nothing good means scan again
        PLACE: begin
          placing      <= (best_length != '0);
          count        <= COUNT_BITS'(LOAD_CYCLES - 1);
          state        <= LOAD;
          record_valid <= 1'b1;
          record       <= '0;
          if (best_length != '0) begin
            record.found <= 1'b1;
            record.first <= 5'(best_first);
            record.last  <= 5'(best_last);
            record.tap   <= target;
          end
        end

        // the lock logic runs
        TRAINED: begin
          if (seen_comma) check_armed <= 1'b1;
          if (check_armed && seen_valid && !check_done) begin
            count <= count - 1'b1;
            if (counted) check_done <= 1'b1;
          end

          if ((expired && !locked) || (check_armed && !check_done && seen_error)) begin
            lock_enable <= 1'b0;
            placing     <= 1'b0;
            count       <= COUNT_BITS'(LOAD_CYCLES - 1);
            state       <= LOAD;
          end
        end

        default: state <= LOAD;
      endcase

      // lane lent out, start afresh once it is back
      if (hold) begin
        lock_enable  <= 1'b0;
        placing      <= 1'b0;
        delay_loadn  <= 1'b1;
        delay_move   <= 1'b0;
        record_valid <= 1'b0;
        count        <= COUNT_BITS'(LOAD_CYCLES - 1);
        state        <= LOAD;
      end
    end
  end

  // ==========================================================================
  // Tap, wait counter and run record
  // ==========================================================================
  // These registers have no reset, so that their clears and loads use the
  // flip-flops' own set and reset inputs. LOAD clears the tap and the run
  // record, which the state after reset does first, and the wait counter is
  // loaded before SEEK and TRAINED read it.
  // The run record is compared a cycle ahead. RECORD follows only SEEK and
  // TEST, which leave the record alone, so the registered compare still
  // holds in RECORD.
  logic not_shorter, run_empty;

  always_ff @(posedge clk) begin
    not_shorter <= run_length >= best_length;
    run_empty   <= run_length == '0;
  end

  always_ff @(posedge clk) begin
    if (!expired) countdown <= countdown - 1'b1;

    case (state)
      LOAD: begin
        tap        <= '0;
        run_length <= '0;
        if (!placing) best_length <= '0;
      end

      SETTLE_TAP: begin
        if (counted && placing)       countdown <= WAIT_BITS'(RETRAIN_WAIT - 1);
        else if (counted && !aligned) countdown <= WAIT_BITS'(COMMA_WAIT - 1);
      end

      RECORD: begin
        if (point_good) begin
          if (run_empty) run_start <= point;
          run_length <= run_length + 1'b1;
          if (not_shorter) begin
            best_length <= run_length + 1'b1;
            best_sum    <= {1'b0, run_empty ? point : run_start} + {1'b0, point};
            best_first  <= run_empty ? point : run_start;
            best_last   <= point;
          end
        end else begin
          run_length <= '0;
        end
      end

      TRAINED: begin
        if (locked) countdown <= WAIT_BITS'(RETRAIN_WAIT - 1);
      end

      default: ;
    endcase

    if (step_move) tap <= tap + 7'd1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (state == MOVE && !move_gap &&
        moved != (placing ? (tap == target) : (tap[STEP_BITS-1:0] == '0)))
      $error("link_trainer: tap moved in the cycle before its compare was read");
    if (state == RECORD && last_point != (tap == 7'(LAST_TAP)))
      $error("link_trainer: tap moved in the cycle before its compare was read");
    if (state == RECORD && point_good &&
        (not_shorter != (run_length >= best_length) || run_empty != (run_length == '0)))
      $error("link_trainer: run record changed in the cycle before RECORD");
  end
`endif

endmodule
