// ============================================================================
// tb_meso_lane.sv : 240 Mb/s lane clocked from the machine clock
// ============================================================================

module tb_meso_lane #(
  parameter int LANE = 24
) (
  input  logic   machine_clk,
  input  logic   started,
  input  longint t0_ps,
  input  int     phase_ps,        // 0 to 4166
  output logic   serial,
  output logic   done
);

  tb_lane_source #(.LANE(LANE)) u_source (
    .started (started),
    .t0_ps   (t0_ps),
    .done    (done)
  );

  // six bits per machine clock period, at a fixed phase to its rising edge
  initial serial = 1'b0;

  always @(posedge machine_clk) begin
    longint edge_ps;
    longint target;
    logic   b;
    edge_ps = $time;
    for (int k = 0; k < 6; k++) begin
      target = edge_ps + longint'(phase_ps) + (longint'(k) * 25000 + 3) / 6;
      if (target > $time) #(target - $time);
      u_source.next_bit(b);
      serial = b;
    end
  end

endmodule
