// ============================================================================
// lane_group.sv : six frame lanes on one forwarded clock
// ============================================================================

module lane_group
  import srp_pkg::*;
#(
  parameter int GROUP       = 0,
  parameter int TAP_CHARS   = 16,
  parameter int DWELL_CHARS = 128
) (
  input  logic                              fwd_clk,
  input  logic [GROUP_LANES-1:0]            lane,
  input  logic                              clk_core,
  input  logic                              rst_core,
  input  logic                              reset_request,
  output logic [GROUP_LANES-1:0]            frm_valid,
  output logic [GROUP_LANES-1:0][17:0]      frm_entry,
  input  logic [GROUP_LANES-1:0]            frm_ready,
  output logic [GROUP_LANES-1:0]            lane_locked,
  output logic                              clock_running,
  output logic [GROUP_LANES-1:0]            frame_good_pulse,
  output logic [GROUP_LANES-1:0]            frame_bad_pulse
);

  // ==========================================================================
  // Edge clock and divided clock
  // ==========================================================================
  logic eclk, sclk_divided, sclk;
  logic eclk_stop, div_reset, gear_reset;

  ECLKSYNCB u_eclk_sync (
    .ECLKI (fwd_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  // default DIV "2.0"
  CLKDIVF u_clk_div (
    .CLKI    (eclk),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk_divided)
  );

  // The divided clock gets its global buffer here, so that a run of the
  // group alone has the clock network of the whole design.
  DCCA u_sclk_buffer (
    .CLKI (sclk_divided),
    .CE   (1'b1),
    .CLKO (sclk)
  );

  // ==========================================================================
  // Clock monitor
  // ==========================================================================
  // The beat counter is reset by the core reset only. The group reset must
  // not stop it, or a group held in reset could never see its clock return.
  // The divider runs free outside the start-up sequence for the same reason,
  // and the silence count is cleared while the sequence holds the divided
  // clock.
  localparam int SILENCE_LIMIT = 63;   // core cycles, about ten beat periods
  localparam int BEATS_NEEDED  = 15;

  logic       rst_beat;
  logic [2:0] beat_count;
  logic       beat_core, beat_seen, beat_edge;
  logic [5:0] silence;
  logic [3:0] beats;
  logic       start_busy, start_done;

  reset_sync u_beat_reset (
    .clk     (sclk),
    .rst_in  (rst_core),
    .rst_out (rst_beat)
  );

  always_ff @(posedge sclk or posedge rst_beat) begin
    if (rst_beat) beat_count <= '0;
    else          beat_count <= beat_count + 3'd1;
  end

  cdc_sync u_beat_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (beat_count[2]),
    .q   (beat_core)
  );

  assign beat_edge = beat_core ^ beat_seen;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      beat_seen     <= 1'b0;
      silence       <= '0;
      beats         <= '0;
      clock_running <= 1'b0;
    end else begin
      beat_seen <= beat_core;
      if (beat_edge) begin
        silence <= '0;
        if (beats != 4'(BEATS_NEEDED)) beats <= beats + 4'd1;
        else                           clock_running <= 1'b1;
      end else if (start_busy) begin
        silence <= '0;
      end else if (silence == 6'(SILENCE_LIMIT)) begin
        beats         <= '0;
        clock_running <= 1'b0;
      end else begin
        silence <= silence + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Start-up sequence
  // ==========================================================================
  lane_clock_start u_clock_start (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .clock_running (clock_running),
    .restart       (reset_request),
    .eclk_stop     (eclk_stop),
    .div_reset     (div_reset),
    .gear_reset    (gear_reset),
    .busy          (start_busy),
    .done          (start_done)
  );

  // ==========================================================================
  // Group reset
  // ==========================================================================
  // Held for RESET_HOLD core cycles after a request, for as long as the clock
  // is not running and until the start-up sequence has ended. Both sides of
  // every lane FIFO take it together.
  localparam int RESET_HOLD = 15;

  logic [3:0] hold;
  logic       rst_group, rst_sclk;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      hold      <= '0;
      rst_group <= 1'b1;
    end else begin
      if (reset_request)      hold <= 4'(RESET_HOLD);
      else if (hold != 4'd0)  hold <= hold - 4'd1;
      rst_group <= reset_request || hold != 4'd0 || !clock_running || !start_done;
    end
  end

  // The group reset reaches every lane's logic, some 2,800 flip-flops, so it
  // runs on a global network. All lanes then share one reset net, and any
  // logic tile of the group can take flip-flops of any of its lanes.
  logic rst_sclk_local;

  reset_sync u_sclk_reset (
    .clk     (sclk),
    .rst_in  (rst_group),
    .rst_out (rst_sclk_local)
  );

  DCCA u_reset_buffer (
    .CLKI (rst_sclk_local),
    .CE   (1'b1),
    .CLKO (rst_sclk)
  );

  // ==========================================================================
  // Decode tables, one block RAM for two lanes
  // ==========================================================================
  logic [GROUP_LANES-1:0][9:0]  table_code;
  logic [GROUP_LANES-1:0][12:0] table_entry;

  for (genvar i = 0; i < GROUP_LANES; i = i + 2) begin : g_table
    link_decode_table #(.IN_LOGIC (1'b1)) u_table (
      .clk     (sclk),
      .rst     (rst_sclk),
      .code_a  (table_code[i]),
      .entry_a (table_entry[i]),
      .code_b  (table_code[i + 1]),
      .entry_b (table_entry[i + 1])
    );
  end

  // ==========================================================================
  // Delay training, one engine for the group
  // ==========================================================================
  // One UI is 67 taps of 25 ps, so 96 taps hold a whole eye and an edge.
  // The retrain wait covers 128 words and a frame without an idle.
  logic [GROUP_LANES-1:0] char_valid, char_error, char_comma, locked;
  logic [GROUP_LANES-1:0] lock_enable, delay_loadn, delay_move;

  lane_trainer #(
    .LANES        (GROUP_LANES),
    .BITS         (4),
    .SCAN_TAPS    (96),
    .STEP_TAPS    (4),
    .TAP_CHARS    (TAP_CHARS),
    .DWELL_CHARS  (DWELL_CHARS),
    .COMMA_WAIT   (2048),
    .RETRAIN_WAIT (3072)
  ) u_trainer (
    .clk         (sclk),
    .rst         (rst_sclk),
    .char_valid  (char_valid),
    .char_error  (char_error),
    .char_comma  (char_comma),
    .locked      (locked),
    .lock_enable (lock_enable),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [GROUP_LANES-1:0] locked_core;

  for (genvar i = 0; i < GROUP_LANES; i++) begin : g_lane
    lane_rx #(
      .UNIT (5'(GROUP * GROUP_LANES + i))
    ) u_lane (
      .eclk            (eclk),
      .sclk            (sclk),
      .rst_sclk        (rst_sclk),
      .rst_gear        (gear_reset),
      .pin             (lane[i]),
      .table_code      (table_code[i]),
      .table_entry     (table_entry[i]),
      .char_valid      (char_valid[i]),
      .char_error      (char_error[i]),
      .char_comma      (char_comma[i]),
      .locked          (locked[i]),
      .lock_enable     (lock_enable[i]),
      .delay_loadn     (delay_loadn[i]),
      .delay_move      (delay_move[i]),
      .clk_core        (clk_core),
      .rst_core        (rst_group),
      .frm_valid       (frm_valid[i]),
      .frm_entry       (frm_entry[i]),
      .frm_ready       (frm_ready[i]),
      .locked_core     (locked_core[i]),
      .frame_good_core (frame_good_pulse[i]),
      .frame_bad_core  (frame_bad_pulse[i])
    );
  end

  assign lane_locked = locked_core & {GROUP_LANES{!rst_group}};

endmodule
