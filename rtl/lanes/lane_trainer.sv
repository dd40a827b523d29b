// ============================================================================
// lane_trainer.sv : input delay training shared by a lane group
// ============================================================================
// The lanes that need training are scanned together on one tap counter, so
// a lane keeps only the map of its good points and its flags. A point is good
// when no character error is seen for the time of TAP_CHARS characters, after
// a comma if the point before was bad. The longest run of each map is found
// by one search that takes the lanes in turn. A lane that fails its dwell
// check or goes RETRAIN_WAIT cycles without lock is trained again, while the
// other lanes keep their taps. A held lane is left to the long scan and is
// trained again once hold falls.

module lane_trainer
  import srp_pkg::train_record_t;
#(
  parameter int LANES        = 6,
  parameter int BITS         = 4,
  parameter int SCAN_TAPS    = 96,
  parameter int STEP_TAPS    = 4,
  parameter int TAP_CHARS    = 16,
  parameter int DWELL_CHARS  = 128,
  parameter int COMMA_WAIT   = 2048,
  parameter int RETRAIN_WAIT = 3072
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] char_valid,
  input  logic [LANES-1:0] char_error,
  input  logic [LANES-1:0] char_comma,
  input  logic [LANES-1:0] locked,
  input  logic [LANES-1:0] hold,
  output logic [LANES-1:0] lock_enable,
  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic [LANES-1:0] record_valid,
  output train_record_t [LANES-1:0] record
);

  // STEP_TAPS must be a power of two of at least 2
  localparam int STEP_BITS     = $clog2(STEP_TAPS);
  localparam int LAST_TAP      = ((SCAN_TAPS - 1) / STEP_TAPS) * STEP_TAPS;
  localparam int POINT_BITS    = 7 - STEP_BITS;
  localparam int POINTS        = LAST_TAP / STEP_TAPS + 1;
  localparam int LENGTH_BITS   = $clog2(POINTS + 1);
  localparam int LOAD_CYCLES   = 4;
  localparam int SETTLE        = 16;
  localparam int TEST_CYCLES   = (TAP_CHARS * 10 + BITS - 1) / BITS;
  localparam int DWELL_CYCLES  = (DWELL_CHARS * 10 + BITS - 1) / BITS;
  localparam int LONGEST       = (TEST_CYCLES > DWELL_CYCLES) ? TEST_CYCLES : DWELL_CYCLES;
  localparam int TICK_BITS     = $clog2(RETRAIN_WAIT) - 2;
  localparam int RETRAIN_TICKS = (RETRAIN_WAIT + (1 << TICK_BITS) - 1) >> TICK_BITS;
  localparam int TIMER_BITS    = $clog2(RETRAIN_TICKS + 1);
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int STEP_WIDTH    = $clog2(POINTS + 2);
  localparam int SEARCH_BITS   = LANE_BITS + STEP_WIDTH;

  // Counters run down to -1, so their sign bit ends a wait without a compare.
  localparam int COUNT_BITS    = $clog2(LONGEST) + 1;
  localparam int WAIT_BITS     = $clog2(COMMA_WAIT) + 1;

  typedef enum logic [2:0] {
    IDLE, LOAD, MOVE, SETTLE_TAP, SEEK, TEST, RECORD, PLACE
  } state_t;

  // characters, registered to keep the decoders off the state logic
  logic [LANES-1:0] seen_error, seen_comma;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seen_error <= '0;
      seen_comma <= '0;
    end else begin
      seen_error <= char_valid & char_error;
      seen_comma <= char_valid & char_comma;
    end
  end

  // ==========================================================================
  // Shared sequence
  // ==========================================================================
  state_t                state;
  logic [COUNT_BITS-1:0] count;
  logic [WAIT_BITS-1:0]  countdown;
  logic [6:0]            tap;
  logic                  counted, expired, last_point, moved, step_move, step_aligned;
  logic                  move_gap, move_now, placing, recording;
  logic [LANES-1:0]      active, wanted, synced, failed, alive, aligned, reached, on_target;
  logic [LANES-1:0]      eligible, settled;
  logic [LANES-1:0]      waiting, placed, good, dropped;
  logic                  searched;

  assign counted = count[COUNT_BITS-1];
  assign expired = countdown[WAIT_BITS-1];

  // A lane that has shown no comma in this scan is not waited for after the
  // first point, so a dead lane does not hold up the others at every point.
  // eligible is registered, as the tap and the active lanes stand still
  // from SETTLE_TAP on, and alive rises only together with synced.
  assign waiting = eligible & ~synced & ~dropped;

  // A scan step ends on the next point, placing when every lane is on its
  // tap. The tap compares are registered, which the gap between two moves
  // allows for. settled is taken in the gap from the tap compare itself and
  // from reached as the gap cycle leaves it.
  assign moved     = placing ? (settled == '1) : step_aligned;
  assign step_move = (move_now && !moved) || (recording && !last_point);

  // The step conditions are registered a cycle ahead. move_now is a MOVE
  // cycle without the gap, and recording the one RECORD cycle after a test
  // that is not a placing. The tap stands still through the settle and test
  // times before RECORD, so last_point may follow it a cycle late.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      move_now     <= 1'b0;
      recording    <= 1'b0;
      last_point   <= 1'b0;
      step_aligned <= 1'b1;
      eligible     <= '0;
    end else begin
      move_now     <= (state == LOAD && counted) || (state == MOVE && move_gap);
      recording    <= (state == TEST && counted && !placing);
      last_point   <= (tap == 7'(LAST_TAP));
      step_aligned <= (tap[STEP_BITS-1:0] == '0);
      eligible     <= active & (alive | {LANES{tap == '0}});
    end
  end

`ifndef SYNTHESIS
  logic checking;

  always @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (checking && move_now != (state == MOVE && !move_gap))
      $error("lane_trainer: move_now out of step with the state");
    if (checking && recording != (state == RECORD))
      $error("lane_trainer: recording out of step with the state");
    if (checking && recording && last_point != (tap == 7'(LAST_TAP)))
      $error("lane_trainer: last_point out of step with the tap");
    if (checking && move_now && placing && settled != ~(active & ~(reached | on_target)))
      $error("lane_trainer: settled out of step with the tap");
    if (checking && move_now && step_aligned != (tap[STEP_BITS-1:0] == '0))
      $error("lane_trainer: step_aligned out of step with the tap");
    if (checking && state == SEEK && waiting != (active & ~synced & ~dropped & (alive | {LANES{tap == '0}})))
      $error("lane_trainer: eligible out of step with the scan");
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state    <= IDLE;
      count    <= '0;
      move_gap <= 1'b0;
      placing  <= 1'b0;
      active   <= '0;
    end else begin
      case (state)
        IDLE: begin
          active  <= wanted & ~hold;
          placing <= 1'b0;
          count   <= COUNT_BITS'(LOAD_CYCLES - 1);
          if ((wanted & ~hold) != '0) state <= LOAD;
        end

        // tap 0, then either a fresh scan or the steps to the chosen taps
        LOAD: begin
          move_gap <= 1'b0;
          count    <= count - 1'b1;
          if (counted) state <= MOVE;
        end

        // one MOVE pulse every second cycle
        MOVE: begin
          move_gap <= !move_gap;
          count    <= COUNT_BITS'(SETTLE - 1);
          if (moved && !move_gap) state <= SETTLE_TAP;
        end

        SETTLE_TAP: begin
          count <= count - 1'b1;
          if (counted) begin
            count <= placing ? COUNT_BITS'(DWELL_CYCLES - 1) : COUNT_BITS'(TEST_CYCLES - 1);
            state <= SEEK;
          end
        end

        // commas for the lanes that need one, then the test or dwell time
        SEEK: begin
          if (waiting == '0 || expired) state <= TEST;
        end

        TEST: begin
          count <= count - 1'b1;
          if (counted && placing)  state <= IDLE;
          else if (counted)        state <= RECORD;
        end

        // the first step to the next point goes out here
        RECORD: begin
          move_gap <= 1'b1;
          if (last_point) state <= PLACE;
          else            state <= MOVE;
        end

        // lanes without a good point go back to the queue
        PLACE: begin
          placing <= 1'b1;
          count   <= COUNT_BITS'(LOAD_CYCLES - 1);
          if (searched) begin
            active <= active & placed;
            if ((active & placed) != '0) state <= LOAD;
            else                         state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Every flip-flop of the trainer takes the group reset, so that the placer
  // can pack them into the tiles of the group's other flip-flops (one reset
  // net per tile). Loads and clears go through the data inputs.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                      countdown <= '0;
    else if (state == SETTLE_TAP) countdown <= WAIT_BITS'(COMMA_WAIT - 1);
    else if (!expired)            countdown <= countdown - 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 tap <= '0;
    else if (state == LOAD)  tap <= '0;
    else if (step_move)      tap <= tap + 7'd1;
  end

  // ==========================================================================
  // Delay controls
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_loadn <= '1;
      delay_move  <= '0;
    end else begin
      delay_loadn <= ~(active & ~dropped & {LANES{state == LOAD && !counted}});
      delay_move  <= active & ~dropped & {LANES{step_move}} & ~({LANES{placing}} & (reached | on_target));
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // The retrain wait is counted in ticks of a quarter of it or more, and one
  // tick is added for the first one, which can come at once. A lane without
  // lock is sent back after at least RETRAIN_WAIT cycles.
  logic [TICK_BITS-1:0] prescale;
  logic                 tick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) prescale <= '0;
    else     prescale <= prescale + 1'b1;
  end

  assign tick = (prescale == '1);

  logic [SEARCH_BITS-1:0] search_count;
  logic [LANE_BITS-1:0]   search_lane;
  logic [STEP_WIDTH-1:0]  search_point;
  logic                   rotate, storing, found, map_bit;
  logic [POINT_BITS-1:0]  run_start;
  logic [LENGTH_BITS-1:0] run_length, best_length;
  logic [POINT_BITS-1:0]  best_first, best_last;
  logic [6:0]             centre;
  logic [POINTS-1:0]      point_map [LANES];
  logic [6:0]             target    [LANES];
  logic [TIMER_BITS-1:0]  timer     [LANES];
  logic [LANES-1:0]       store;
  logic [LANES-1:0]       record_found;
  logic [4:0]             record_first [LANES];
  logic [4:0]             record_last  [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign good[i] = synced[i] && !failed[i];

    // test state and lock supervision
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wanted[i]      <= 1'b1;
        lock_enable[i] <= 1'b0;
        synced[i]      <= 1'b0;
        failed[i]      <= 1'b0;
        alive[i]       <= 1'b0;
        aligned[i]     <= 1'b0;
        reached[i]     <= 1'b0;
        placed[i]      <= 1'b0;
        dropped[i]     <= 1'b0;
        timer[i]       <= '0;
      end else begin
        if (state == IDLE && wanted[i]) wanted[i] <= 1'b0;

        if (active[i]) begin
          case (state)
            LOAD: begin
              reached[i] <= 1'b0;
              if (!placing) begin
                aligned[i] <= 1'b0;
                alive[i]   <= 1'b0;
              end
            end

            MOVE: begin
              if (placing && on_target[i]) reached[i] <= 1'b1;
            end

            SETTLE_TAP: begin
              synced[i] <= !placing && aligned[i];
              failed[i] <= 1'b0;
              if (counted && placing && !dropped[i]) lock_enable[i] <= 1'b1;
            end

            SEEK, TEST: begin
              if (seen_comma[i]) begin
                synced[i] <= 1'b1;
                alive[i]  <= 1'b1;
              end
              if (synced[i] && seen_error[i]) failed[i] <= 1'b1;
              if (state == TEST && counted && placing && failed[i]) begin
                lock_enable[i] <= 1'b0;
                wanted[i]      <= 1'b1;
              end
            end

            RECORD: begin
              aligned[i] <= good[i];
            end

            PLACE: begin
              if (store[i])           placed[i] <= found && !dropped[i];
              if (store[i] && !found) wanted[i] <= 1'b1;
            end

            default: ;
          endcase
        end

        // retrain after RETRAIN_WAIT without lock
        if (!lock_enable[i] || locked[i]) begin
          timer[i] <= '0;
        end else if (tick) begin
          timer[i] <= timer[i] + 1'b1;
          if (timer[i] == TIMER_BITS'(RETRAIN_TICKS)) begin
            lock_enable[i] <= 1'b0;
            wanted[i]      <= 1'b1;
          end
        end

        // A lane held during a training sits out the rest of it, and is
        // trained from the start once hold has fallen.
        if (state == IDLE)  dropped[i] <= 1'b0;
        else if (hold[i])   dropped[i] <= 1'b1;

        if (hold[i]) begin
          lock_enable[i] <= 1'b0;
          wanted[i]      <= 1'b1;
        end
      end
    end

    // Training record, written as the lane's search ends. Its tap is the
    // target, which is written in the same cycle.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        record_valid[i] <= 1'b0;
        record_found[i] <= 1'b0;
        record_first[i] <= '0;
        record_last[i]  <= '0;
      end else begin
        record_valid[i] <= store[i] && active[i] && !dropped[i];
        if (store[i] && active[i] && !dropped[i]) begin
          record_found[i] <= found;
          record_first[i] <= found ? 5'(best_first) : 5'd0;
          record_last[i]  <= found ? 5'(best_last) : 5'd0;
        end
      end
    end

    // found, first, last, tap
    assign record[i] = {record_found[i], record_first[i], record_last[i],
                        record_found[i] ? target[i] : 7'd0};

    // A scan fills the whole map before the search reads it, and a target is
    // read only after it is stored. on_target follows the tap a cycle late.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        on_target[i] <= 1'b0;
        settled[i]   <= 1'b0;
        point_map[i] <= '0;
        target[i]    <= '0;
      end else begin
        on_target[i] <= (tap == target[i]);
        settled[i]   <= !active[i] || reached[i] || (tap == target[i]) ||
                        (state == MOVE && placing && on_target[i]);
        if (recording)       point_map[i] <= {point_map[i][POINTS-2:0], good[i]};
        else if (rotate)     point_map[i] <= {point_map[i][POINTS-2:0], point_map[i][POINTS-1]};
        if (store[i] && active[i] && !dropped[i]) target[i] <= centre;
      end
    end
  end

  // ==========================================================================
  // Run search, one lane after another
  // ==========================================================================
  // Each lane gets a power-of-two number of search steps, at least two more
  // than its points. Its map is rotated in the first POINTS steps, first
  // point first, so it is whole again when the lane is stored in the last
  // step. The selected bit is registered, so a point is judged a step after
  // its rotation.
  logic                  map_bit_q, judge;
  logic [POINT_BITS-1:0] judged_point;

  assign search_lane  = search_count[SEARCH_BITS-1:STEP_WIDTH];
  assign search_point = search_count[STEP_WIDTH-1:0];

  // rotate and storing enable every map or the search registers, so they are
  // decided a cycle ahead. rotate is set on the first PLACE cycle, and in
  // PLACE while the next step is a rotation, which after a store starts the
  // next lane unless that was the last one. A lane is stored in its last
  // step.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rotate    <= 1'b0;
      storing   <= 1'b0;
    end else begin
      storing   <= (state == PLACE) && !searched &&
                   (search_point == {{(STEP_WIDTH-1){1'b1}}, 1'b0});
      rotate    <= (recording && last_point) ||
                   (state == PLACE && !searched &&
                    (search_point < STEP_WIDTH'(POINTS - 1) ||
                     (search_point == '1 && search_lane != LANE_BITS'(LANES - 1))));
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (checking && rotate != ((state == PLACE) && !searched && (search_point < STEP_WIDTH'(POINTS))))
      $error("lane_trainer: rotate out of step with the search");
    if (checking && storing != ((state == PLACE) && !searched && (search_point == '1)))
      $error("lane_trainer: storing out of step with the search");
  end
`endif

  assign map_bit      = point_map[search_lane][POINTS-1];
  assign found        = (best_length != '0);
  assign centre       = 7'({{1'b0, best_first} + {1'b0, best_last}, {STEP_BITS{1'b0}}} >> 1);

  always_comb begin
    for (int i = 0; i < LANES; i++) store[i] = storing && (search_lane == LANE_BITS'(i));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 searched <= 1'b0;
    else if (state != PLACE) searched <= 1'b0;
    else if (storing)        searched <= (search_lane == LANE_BITS'(LANES - 1));
  end

  // The search registers are cleared before every lane.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      search_count <= '0;
      map_bit_q    <= 1'b0;
      judge        <= 1'b0;
      judged_point <= '0;
      run_length   <= '0;
      best_length  <= '0;
      run_start    <= '0;
      best_first   <= '0;
      best_last    <= '0;
    end else begin
      if (state != PLACE) search_count <= '0;
      else if (!searched) search_count <= search_count + 1'b1;

      map_bit_q    <= map_bit;
      judge        <= rotate;
      judged_point <= POINT_BITS'(search_point);

      if (state != PLACE || storing) begin
        run_length  <= '0;
        best_length <= '0;
      end else if (judge) begin
        if (map_bit_q) begin
          if (run_length == '0) run_start <= judged_point;
          run_length <= run_length + 1'b1;
          if (run_length >= best_length) begin
            best_length <= run_length + 1'b1;
            best_first  <= (run_length == '0) ? judged_point : run_start;
            best_last   <= judged_point;
          end
        end else begin
          run_length <= '0;
        end
      end
    end
  end

endmodule
