// ============================================================================
// flag_exchange_ooc.v : pad wrapper for timing the exchange alone
// ============================================================================
// DELAYF, IDDRX1F and ODDRX1F must sit on a pad, so the nine 240 Mb/s lanes
// get their buffers here, on the pins of the board's pin plan. Everything
// else stays out of context.

(* blackbox *)
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
endmodule

module flag_exchange_ooc (
  input          clk_core,
  input          rst_core,
  input  [305:0] cfg,
  input          us_tick,
  input          ev_accept,
  input  [23:0]  ev_number,
  input          resync_clear,
  input          flag_pad,
  input  [3:0]   neighbor_in_pad,
  output [3:0]   neighbor_out_pad,
  output         map_valid,
  output [3:0]   map_slot,
  output [95:0]  map,
  output [15:0]  map_status,
  output [15:0]  prim_done,
  output [15:0]  prim_missing,
  input  [3:0]   prim_rd_slot,
  input  [4:0]   prim_rd_tower,
  output [15:0]  prim_rd_data,
  output         flag_locked,
  output [3:0]   neighbor_locked,
  input          running,
  input          monitor_clear,
  output [31:0]  config_status,
  output         config_error,
  output [63:0]  offset_least,
  output [63:0]  offset_greatest,
  output [3:0]   offset_late,
  output [20:0]  count_pulse,
  input  [4:0]   link_scan_request,
  input  [4:0]   scan_k,
  output [4:0]   link_scan_result_valid,
  output [34:0]  link_scan_result_tap,
  output [79:0]  link_scan_result_count,
  output [4:0]   link_record_valid,
  output [89:0]  link_record,
  output [4:0]   link_code_error,
  output [4:0]   link_disparity_error,
  input          test_mode,
  input          counter_clear,
  input          test_latch,
  output [575:0] test_counts
);

  wire       flag_lane;
  wire [3:0] neighbor_in, neighbor_out;

  (* LOC = "W5", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_flag_pad (.B (flag_pad), .I (1'b0), .T (1'b1), .O (flag_lane));
  (* LOC = "B1", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_in_pad_0 (.B (neighbor_in_pad[0]), .I (1'b0), .T (1'b1), .O (neighbor_in[0]));
  (* LOC = "B26", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_in_pad_1 (.B (neighbor_in_pad[1]), .I (1'b0), .T (1'b1), .O (neighbor_in[1]));
  (* LOC = "R24", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_in_pad_2 (.B (neighbor_in_pad[2]), .I (1'b0), .T (1'b1), .O (neighbor_in[2]));
  (* LOC = "R3", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_in_pad_3 (.B (neighbor_in_pad[3]), .I (1'b0), .T (1'b1), .O (neighbor_in[3]));
  (* LOC = "D4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("OUTPUT")) u_out_pad_0 (.B (neighbor_out_pad[0]), .I (neighbor_out[0]), .T (1'b0), .O ());
  (* LOC = "D23", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("OUTPUT")) u_out_pad_1 (.B (neighbor_out_pad[1]), .I (neighbor_out[1]), .T (1'b0), .O ());
  (* LOC = "T24", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("OUTPUT")) u_out_pad_2 (.B (neighbor_out_pad[2]), .I (neighbor_out[2]), .T (1'b0), .O ());
  (* LOC = "T3", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("OUTPUT")) u_out_pad_3 (.B (neighbor_out_pad[3]), .I (neighbor_out[3]), .T (1'b0), .O ());

  flag_exchange u_exchange (
    .clk_core               (clk_core),
    .rst_core               (rst_core),
    .cfg                    (cfg),
    .us_tick                (us_tick),
    .ev_accept              (ev_accept),
    .ev_number              (ev_number),
    .resync_clear           (resync_clear),
    .flag_lane              (flag_lane),
    .neighbor_in            (neighbor_in),
    .neighbor_out           (neighbor_out),
    .map_valid              (map_valid),
    .map_slot               (map_slot),
    .map                    (map),
    .map_status             (map_status),
    .prim_done              (prim_done),
    .prim_missing           (prim_missing),
    .prim_rd_slot           (prim_rd_slot),
    .prim_rd_tower          (prim_rd_tower),
    .prim_rd_data           (prim_rd_data),
    .flag_locked            (flag_locked),
    .neighbor_locked        (neighbor_locked),
    .running                (running),
    .monitor_clear          (monitor_clear),
    .config_status          (config_status),
    .config_error           (config_error),
    .offset_least           (offset_least),
    .offset_greatest        (offset_greatest),
    .offset_late            (offset_late),
    .count_pulse            (count_pulse),
    .link_scan_request      (link_scan_request),
    .scan_k                 (scan_k),
    .link_scan_result_valid (link_scan_result_valid),
    .link_scan_result_tap   (link_scan_result_tap),
    .link_scan_result_count (link_scan_result_count),
    .link_record_valid      (link_record_valid),
    .link_record            (link_record),
    .link_code_error        (link_code_error),
    .link_disparity_error   (link_disparity_error),
    .test_mode              (test_mode),
    .counter_clear          (counter_clear),
    .test_latch             (test_latch),
    .test_counts            (test_counts)
  );

endmodule
