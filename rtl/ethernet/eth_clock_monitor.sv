// ============================================================================
// eth_clock_monitor.sv : clock-running detector seen from clk_sys
// ============================================================================

module eth_clock_monitor #(
  parameter int TIMEOUT = 32
) (
  input  logic clk_watch,
  input  logic rst_watch,
  input  logic clk_sys,
  input  logic rst_sys,
  output logic running
);

  // ==========================================================================
  // Heartbeat in the watched domain
  // ==========================================================================
  logic [2:0] beat;

  always_ff @(posedge clk_watch or posedge rst_watch) begin
    if (rst_watch) beat <= '0;
    else           beat <= beat + 3'd1;
  end

  // ==========================================================================
  // Edge watchdog in the system domain
  // ==========================================================================
  // The heartbeat bit toggles every four watched cycles, so a running clock
  // gives an edge every few system cycles and TIMEOUT leaves a wide margin.
  logic       beat_sync, beat_seen;
  logic [$clog2(TIMEOUT)-1:0] quiet;

  cdc_sync u_beat_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (beat[2]),
    .q   (beat_sync)
  );

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      beat_seen <= 1'b0;
      quiet     <= '0;
      running   <= 1'b0;
    end else begin
      beat_seen <= beat_sync;
      if (beat_sync != beat_seen) begin
        quiet   <= '0;
        running <= 1'b1;
      end else if (quiet == $bits(quiet)'(TIMEOUT - 1)) begin
        running <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end
  end

endmodule
