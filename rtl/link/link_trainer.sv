// ============================================================================
// link_trainer.sv : input delay training on idles, shared by lanes
// ============================================================================
// One lane at a time is trained. Every tap of its DELAYF is tried in turn,
// and a tap is good when a comma is found and the DWELL_CHARS characters
// after it decode without error. The delay is then set to the centre of the
// longest run of good taps and the lane is handed to its lock logic. A lane
// that does not lock, or loses lock and does not regain it, within LOCK_WAIT
// cycles is trained again.

module link_trainer #(
  parameter int LANES       = 1,
  parameter int DWELL_CHARS = 128,
  parameter int COMMA_WAIT  = 4096,
  parameter int LOCK_WAIT   = 1 << 20
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] char_valid,
  input  logic [LANES-1:0] char_error,
  input  logic [LANES-1:0] char_comma,
  input  logic [LANES-1:0] locked,
  output logic [LANES-1:0] lock_enable,
  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic             delay_direction
);

  localparam int LANE_BITS    = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int TAPS         = 128;
  localparam int LOAD_CYCLES  = 4;
  localparam int SETTLE       = 16;
  localparam int STEP_CYCLES  = 4;
  localparam int PERIOD       = 4096;
  localparam int LOCK_PERIODS = (LOCK_WAIT + PERIOD - 1) / PERIOD;

  typedef enum logic [2:0] {
    IDLE, LOAD, SETTLE_TAP, SEEK, DWELL, NEXT, PLACE, STEP
  } state_t;

  // ==========================================================================
  // Lane being trained
  // ==========================================================================
  state_t               state;
  logic [LANE_BITS-1:0] current, waiting;
  logic                 any_waiting;
  logic                 lane_valid, lane_error, lane_comma;

  always_comb begin
    any_waiting = 1'b0;
    waiting     = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (!lock_enable[i]) begin
        any_waiting = 1'b1;
        waiting     = LANE_BITS'(i);
      end
    end
  end

  // registered, so the lane select stays off the state decode
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_error <= 1'b0;
      lane_comma <= 1'b0;
    end else begin
      lane_valid <= char_valid[current];
      lane_error <= char_error[current];
      lane_comma <= char_comma[current];
    end
  end

  assign delay_direction = 1'b0;

  // ==========================================================================
  // Sweep
  // ==========================================================================
  logic [11:0] countdown;
  logic        expired;
  logic [6:0]  tap, target, run_start, best_start;
  logic [7:0]  run_length, best_length;
  logic [7:0]  chars;
  logic        tap_good, placing, trained, run_longer;

  assign expired = (countdown == 12'd0);

  // run lengths change only in NEXT, and PLACE waits a cycle for this
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run_longer <= 1'b0;
    else     run_longer <= (run_length > best_length);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      current     <= '0;
      countdown   <= '0;
      tap         <= '0;
      target      <= '0;
      run_start   <= '0;
      best_start  <= '0;
      run_length  <= '0;
      best_length <= '0;
      chars       <= '0;
      tap_good    <= 1'b0;
      placing     <= 1'b0;
      trained     <= 1'b0;
      delay_loadn <= '1;
      delay_move  <= '0;
    end else begin
      delay_move  <= '0;
      delay_loadn <= '1;
      trained     <= 1'b0;
      if (!expired) countdown <= countdown - 12'd1;

      case (state)
        IDLE: begin
          if (any_waiting && !trained) begin
            current   <= waiting;
            placing   <= 1'b0;
            countdown <= 12'(LOAD_CYCLES);
            state     <= LOAD;
          end
        end

        // tap 0, then a fresh sweep or the steps to the chosen tap
        LOAD: begin
          delay_loadn[current] <= 1'b0;
          tap                  <= '0;
          if (expired) begin
            delay_loadn[current] <= 1'b1;
            countdown            <= 12'(SETTLE);
            if (placing) begin
              state <= STEP;
            end else begin
              run_length  <= '0;
              best_length <= '0;
              state       <= SETTLE_TAP;
            end
          end
        end

        SETTLE_TAP: begin
          if (expired) begin
            countdown <= 12'(COMMA_WAIT - 1);
            state     <= SEEK;
          end
        end

        // a comma first, then clean characters
        SEEK: begin
          if (lane_valid && lane_comma) begin
            chars    <= '0;
            tap_good <= 1'b1;
            state    <= DWELL;
          end else if (expired) begin
            tap_good <= 1'b0;
            state    <= NEXT;
          end
        end

        DWELL: begin
          if (lane_valid) begin
            chars <= chars + 8'd1;
            if (lane_error) tap_good <= 1'b0;
            if (chars == 8'(DWELL_CHARS - 1)) state <= NEXT;
          end
        end

        // record the tap, step to the next one
        NEXT: begin
          if (tap_good) begin
            if (run_length == 8'd0) run_start <= tap;
            run_length <= run_length + 8'd1;
          end else begin
            if (run_longer) begin
              best_length <= run_length;
              best_start  <= run_start;
            end
            run_length <= '0;
          end
          if (tap == 7'(TAPS - 1)) begin
            countdown <= 12'd1;
            state     <= PLACE;
          end else begin
            delay_move[current] <= 1'b1;
            tap                 <= tap + 7'd1;
            countdown           <= 12'(SETTLE);
            state               <= SETTLE_TAP;
          end
        end

        // centre of the longest good run, none found means sweep again
        PLACE: begin
          if (expired) begin
            countdown <= 12'(LOAD_CYCLES);
            state     <= LOAD;
            if (run_longer) begin
              target  <= run_start + 7'(run_length >> 1);
              placing <= 1'b1;
            end else if (best_length != 8'd0) begin
              target  <= best_start + 7'(best_length >> 1);
              placing <= 1'b1;
            end
          end
        end

        STEP: begin
          if (tap == target) begin
            trained <= 1'b1;
            state   <= IDLE;
          end else if (expired) begin
            delay_move[current] <= 1'b1;
            tap                 <= tap + 7'd1;
            countdown           <= 12'(STEP_CYCLES);
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Lock supervision
  // ==========================================================================
  logic [11:0]            prescale;
  logic                   tick;
  logic [LANES-1:0][7:0]  periods;

  assign tick = (prescale == 12'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescale    <= '0;
      periods     <= '0;
      lock_enable <= '0;
    end else begin
      prescale <= prescale - 12'd1;
      for (int i = 0; i < LANES; i++) begin
        if (lock_enable[i]) begin
          if (locked[i]) begin
            periods[i] <= 8'(LOCK_PERIODS - 1);
          end else if (tick) begin
            if (periods[i] == 8'd0) lock_enable[i] <= 1'b0;
            else                    periods[i] <= periods[i] - 8'd1;
          end
        end
      end
      if (trained) begin
        lock_enable[current] <= 1'b1;
        periods[current]     <= 8'(LOCK_PERIODS - 1);
      end
    end
  end

endmodule
