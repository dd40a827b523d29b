// ============================================================================
// lane_group_ooc.v : pad wrapper for timing one lane group alone
// ============================================================================
// The DELAYF and IDDRX2F cells must sit on a pad, so the forwarded clock and
// the six lanes get their input buffers here, on the bank 6 pins of frame
// group 1. The core side stays out of context.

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

module lane_group_ooc (
  input          fwd_clk_pad,
  input  [5:0]   lane_pad,
  input          clk_core,
  input          rst_core,
  input          reset_request,
  output [5:0]   frm_valid,
  output [107:0] frm_entry,
  input  [5:0]   frm_ready,
  output [5:0]   lane_locked,
  output         clock_running,
  output [5:0]   frame_good_pulse,
  output [5:0]   frame_bad_pulse,
  output         group_in_reset,
  input          scan_request,
  input  [2:0]   scan_lane,
  input  [4:0]   scan_k,
  output         scan_result_valid,
  output [6:0]   scan_result_tap,
  output [15:0]  scan_result_count,
  output [5:0]   record_valid,
  output [107:0] record,
  output [47:0]  code_count,
  output [47:0]  disparity_count
);

  wire       fwd_clk;
  wire [5:0] lane;

  (* LOC = "H3", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_clock_pad (.B (fwd_clk_pad), .I (1'b0), .T (1'b1), .O (fwd_clk));
  (* LOC = "K2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_0 (.B (lane_pad[0]), .I (1'b0), .T (1'b1), .O (lane[0]));
  (* LOC = "L2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_1 (.B (lane_pad[1]), .I (1'b0), .T (1'b1), .O (lane[1]));
  (* LOC = "N1", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_2 (.B (lane_pad[2]), .I (1'b0), .T (1'b1), .O (lane[2]));
  (* LOC = "P4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_3 (.B (lane_pad[3]), .I (1'b0), .T (1'b1), .O (lane[3]));
  (* LOC = "R4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_4 (.B (lane_pad[4]), .I (1'b0), .T (1'b1), .O (lane[4]));
  (* LOC = "V4", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR ("INPUT")) u_lane_pad_5 (.B (lane_pad[5]), .I (1'b0), .T (1'b1), .O (lane[5]));

  lane_group u_lane_group (
    .fwd_clk           (fwd_clk),
    .lane              (lane),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .reset_request     (reset_request),
    .frm_valid         (frm_valid),
    .frm_entry         (frm_entry),
    .frm_ready         (frm_ready),
    .lane_locked       (lane_locked),
    .clock_running     (clock_running),
    .frame_good_pulse  (frame_good_pulse),
    .frame_bad_pulse   (frame_bad_pulse),
    .group_in_reset    (group_in_reset),
    .scan_request      (scan_request),
    .scan_lane         (scan_lane),
    .scan_k            (scan_k),
    .scan_result_valid (scan_result_valid),
    .scan_result_tap   (scan_result_tap),
    .scan_result_count (scan_result_count),
    .record_valid      (record_valid),
    .record            (record),
    .code_count        (code_count),
    .disparity_count   (disparity_count)
  );

endmodule
