// ============================================================================
// tb_frame_group.sv : forwarded clock and six skewed frame lanes
// ============================================================================

module tb_frame_group #(
  parameter int GROUP = 0
) (
  input  logic        started,
  input  longint      t0_ps,
  input  int          drift_mppm,         // frequency offset, 0.001 ppm
  input  logic [6*16-1:0] skew_ps,        // signed, per lane
  input  logic        stop,
  output logic        fwd_clk,
  output logic [5:0]  lane,
  output logic        done
);

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  // Source edges are posted to a small ring so that every lane can place its
  // own bit at edge + BASE + skew. The clock pin itself is delayed by BASE so
  // that a skew of -1 ns is still in the future.
  localparam real    HALF_PS       = 1.0e6 / 600.0;
  localparam longint BASE_PS       = 1000;
  localparam int     WANDER_MPPM   = 8000;
  localparam real    WANDER_PS     = 61.0e6;
  localparam real    TWO_PI        = 6.283185307179586;

  longint edge_time [8];
  longint edge_count = 0;

  initial begin
    real    t;
    real    ppm;
    longint target;
    int     wander;
    fwd_clk = 1'b0;
    if (!$value$plusargs("wander_mppm=%d", wander)) wander = WANDER_MPPM;
    #1;
    t = 400.0 * GROUP + 10.0;
    forever begin
      // stop with the clock low
      if (stop && !fwd_clk) begin
        wait (!stop);
        t = $realtime;
      end
      ppm = (real'(drift_mppm) + real'(wander) * $sin(TWO_PI * t / WANDER_PS + 1.3 * GROUP)) * 1.0e-9;
      t = t + HALF_PS / (1.0 + ppm);
      edge_time[edge_count % 8] = longint'(t);
      edge_count++;
      target = longint'(t) + BASE_PS;
      if (target > $time) #(target - $time);
      fwd_clk = ~fwd_clk;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [5:0] lane_done;

  for (genvar i = 0; i < 6; i++) begin : g_lane
    logic value = 1'b0;

    tb_lane_source #(.LANE(GROUP * 6 + i)) u_source (
      .started (started),
      .t0_ps   (t0_ps),
      .done    (lane_done[i])
    );

    initial begin
      longint k = 0;
      longint target;
      logic   b;
      forever begin
        wait (edge_count > k);
        target = edge_time[k % 8] + BASE_PS + longint'($signed(skew_ps[16*i +: 16]));
        if (target > $time) #(target - $time);
        u_source.next_bit(b);
        value = b;
        k++;
      end
    end

    assign lane[i] = value;
  end

  assign done = &lane_done;

endmodule
