// ============================================================================
// link_scan.sv : long delay scan of one lane
// ============================================================================

module link_scan #(
  parameter int SCAN_TAPS  = 128,
  parameter int COMMA_WAIT = 1024,
  parameter int SETTLE     = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [4:0]  k,
  input  logic        char_valid,
  input  logic        char_error,
  input  logic        char_comma,
  output logic        active,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        result_valid,
  output logic [6:0]  result_tap,
  output logic [15:0] result_count
);

  localparam int LOAD_CYCLES = 4;
  localparam int LONGEST     = (COMMA_WAIT > SETTLE) ? COMMA_WAIT : SETTLE;

  // Down-counters run to -1, so their sign bit ends a wait without a compare.
  localparam int WAIT_BITS   = $clog2(LONGEST) + 1;
  localparam int DWELL_BITS  = srp_pkg::SCAN_K_MAX + 2;

  typedef enum logic [2:0] {
    IDLE, LOAD, SETTLE_TAP, SEEK, COUNT, RESULT, DONE
  } state_t;

  state_t                 state;
  logic [WAIT_BITS-1:0]   countdown;
  logic [DWELL_BITS-1:0]  dwell, dwell_load;
  logic [16:0]            errors;
  logic [6:0]             tap;
  logic                   expired, dwell_over, last_tap;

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
  assign dwell_over = dwell[DWELL_BITS-1];

  // 2^k - 2, the dwell counter's start for 2^k characters. Bit i of it is
  // set for 0 < i < k, and k = 0 gives -1. It is registered, since k holds.
  always_ff @(posedge clk) begin
    dwell_load[0]            <= (k == '0);
    dwell_load[DWELL_BITS-1] <= (k == '0);
    for (int i = 1; i < DWELL_BITS - 1; i++)
      dwell_load[i] <= (k == '0) || (k > 5'(i));
  end

  // only read in RESULT, at least SETTLE cycles after the last move
  always_ff @(posedge clk) last_tap <= (tap == 7'(SCAN_TAPS - 1));

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      active       <= 1'b0;
      delay_loadn  <= 1'b1;
      delay_move   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      delay_move   <= 1'b0;
      result_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (request) begin
            active      <= 1'b1;
            delay_loadn <= 1'b0;
            state       <= LOAD;
          end
        end

        // tap 0
        LOAD: begin
          if (expired) begin
            delay_loadn <= 1'b1;
            state       <= SETTLE_TAP;
          end
        end

        SETTLE_TAP: begin
          if (expired) state <= SEEK;
        end

        SEEK: begin
          if (seen_comma)   state <= COUNT;
          else if (expired) state <= RESULT;
        end

        COUNT: begin
          if (seen_valid && dwell_over) state <= RESULT;
        end

        // next tap, or wait for the request to fall
        RESULT: begin
          result_valid <= 1'b1;
          if (last_tap) begin
            state <= DONE;
          end else begin
            delay_move <= 1'b1;
            state      <= SETTLE_TAP;
          end
        end

        DONE: ;

        default: state <= IDLE;
      endcase

      // a fall of the request ends the scan wherever it is
      if (!request) begin
        state        <= IDLE;
        active       <= 1'b0;
        delay_loadn  <= 1'b1;
        delay_move   <= 1'b0;
        result_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counters and result
  // ==========================================================================
  // No reset here: every counter is loaded before the state that reads it.
  // Bit 16 of the error count marks saturation and then stops the count.
  always_ff @(posedge clk) begin
    if (!expired) countdown <= countdown - 1'b1;

    case (state)
      IDLE: begin
        tap       <= '0;
        countdown <= WAIT_BITS'(LOAD_CYCLES - 2);
      end

      LOAD: begin
        if (expired) countdown <= WAIT_BITS'(SETTLE - 1);
      end

      SETTLE_TAP: begin
        if (expired) countdown <= WAIT_BITS'(COMMA_WAIT - 2);
      end

      SEEK: begin
        dwell  <= dwell_load;
        errors <= '0;
        if (!seen_comma && expired) errors <= 17'h10000;
      end

      COUNT: begin
        if (seen_valid) begin
          dwell <= dwell - 1'b1;
          if (seen_error && !errors[16]) errors <= errors + 1'b1;
        end
      end

      RESULT: begin
        result_tap   <= tap;
        result_count <= errors[16] ? 16'hFFFF : errors[15:0];
        if (!last_tap) begin
          tap       <= tap + 1'b1;
          countdown <= WAIT_BITS'(SETTLE - 1);
        end
      end

      default: ;
    endcase
  end

endmodule
