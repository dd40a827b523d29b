// ============================================================================
// tb_latency_checks.sv : map and relay times at the flag exchange
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Map and relay notes
// ============================================================================
// Every map and every release of a north or south step is noted with its
// time, the steps it carries, and a release by the relay deadline marked
// late. The case judge pairs them with the accepts of the stimulus, in
// order. The notes are printed only in cases that ask for them
// (tb_top.latency_check).
module tb_latency_check
  import srp_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 map_valid,
  input logic [SLOT_BITS-1:0] map_slot,
  input logic                 stage_valid,
  input logic [1:0]           stage_lane,
  input logic                 stage_late,
  input logic [3:0]           stage_own,
  input logic [3:0]           stage_corner
);

  int maps   = 0;
  int relays = 0;

  always @(posedge clk) begin
    if (!rst && tb_top.latency_check) begin
      if (map_valid) begin
        maps++;
        $display("%0t NOTE latency map slot %0d", $time, map_slot);
      end
      if (stage_valid && (stage_lane == 2'(LINK_N) || stage_lane == 2'(LINK_S))) begin
        relays++;
        $display("%0t NOTE latency relay lane %0d late %0d own %0d corner %0d", $time, stage_lane,
                 stage_late, stage_own[stage_lane], stage_corner[stage_lane]);
      end
    end
  end

  final if (tb_top.latency_check)
    $display("%0t NOTE latency check: %0d maps, %0d relays", $time, maps, relays);

endmodule

`ifndef __ICARUS__
bind flag_exchange tb_latency_check u_latency_check (
  .clk         (clk_core),
  .rst         (rst_core),
  .map_valid   (map_valid),
  .map_slot    (map_slot),
  .stage_valid (stage_valid),
  .stage_lane  (stage_lane),
  .stage_late  (stage_late),
  .stage_own   (stage_own),
  .stage_corner(stage_corner)
);
`endif
