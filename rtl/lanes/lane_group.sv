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
  output logic [GROUP_LANES-1:0]            frame_bad_pulse,

  // link commissioning, core clock
  output logic                              group_in_reset,
  input  logic                              scan_request,
  input  logic [2:0]                        scan_lane,
  input  logic [4:0]                        scan_k,
  output logic                              scan_result_valid,
  output logic [6:0]                        scan_result_tap,
  output logic [15:0]                       scan_result_count,
  output logic [GROUP_LANES-1:0]            record_valid,
  output train_record_t [GROUP_LANES-1:0]   record,
  output logic [GROUP_LANES-1:0][7:0]       code_count,
  output logic [GROUP_LANES-1:0][7:0]       disparity_count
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

  assign group_in_reset = rst_group;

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
  logic [GROUP_LANES-1:0] train_lock_enable, train_loadn, train_move;
  logic [GROUP_LANES-1:0] train_hold, train_record_valid;
  train_record_t [GROUP_LANES-1:0] train_record;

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
    .locked       (locked),
    .hold         (train_hold),
    .lock_enable  (train_lock_enable),
    .delay_loadn  (train_loadn),
    .delay_move   (train_move),
    .record_valid (train_record_valid),
    .record       (train_record)
  );

  // ==========================================================================
  // Long scan request, crossing 20
  // ==========================================================================
  // The lane and k are held while the request level is up. They are taken
  // two divided clock edges after the synchronized level is seen.
  logic                   request_seen, request_delayed, request_group;
  logic [GROUP_LANES-1:0] scan_select;
  logic [4:0]             scan_k_group;

  cdc_sync u_request_sync (
    .clk (sclk),
    .rst (rst_sclk),
    .d   (scan_request),
    .q   (request_seen)
  );

  always_ff @(posedge sclk or posedge rst_sclk) begin
    if (rst_sclk) begin
      request_delayed <= 1'b0;
      request_group   <= 1'b0;
      scan_select     <= '0;
      scan_k_group    <= '0;
    end else begin
      request_delayed <= request_seen;
      request_group   <= request_delayed;
      if (request_delayed && !request_group) begin
        for (int i = 0; i < GROUP_LANES; i++) scan_select[i] <= (scan_lane == 3'(i));
        scan_k_group <= scan_k;
      end
    end
  end

  // ==========================================================================
  // Long scan of one lane
  // ==========================================================================
  // The scanned lane's characters are registered on their way in, and its
  // delay and lock enable are taken from the trainer while the scan is
  // active. The lane controls are registered after the choice, because the
  // DELAYF cells sit at the pads, away from the trainer and the scan. The
  // trainer sees hold as the lane does, a cycle after the scan takes it.
  logic        scan_char_valid, scan_char_error, scan_char_comma;
  logic        scan_active, scan_loadn, scan_move;
  logic        result_valid;
  logic [6:0]  result_tap;
  logic [15:0] result_count;
  logic [GROUP_LANES-1:0] scan_hold;

  always_ff @(posedge sclk or posedge rst_sclk) begin
    if (rst_sclk) begin
      scan_char_valid <= 1'b0;
      scan_char_error <= 1'b0;
      scan_char_comma <= 1'b0;
      train_hold      <= '0;
      lock_enable     <= '0;
      delay_loadn     <= '1;
      delay_move      <= '0;
    end else begin
      scan_char_valid <= |(char_valid & scan_select);
      scan_char_error <= |(char_error & scan_select);
      scan_char_comma <= |(char_comma & scan_select);
      train_hold      <= scan_hold;
      lock_enable     <= train_lock_enable & ~scan_hold;
      delay_loadn     <= (train_loadn & ~scan_hold) | ({GROUP_LANES{scan_loadn}} & scan_hold);
      delay_move      <= (train_move & ~scan_hold) | ({GROUP_LANES{scan_move}} & scan_hold);
    end
  end

  link_scan #(
    .SCAN_TAPS  (96),
    .COMMA_WAIT (2048),
    .SETTLE     (16)
  ) u_scan (
    .clk          (sclk),
    .rst          (rst_sclk),
    .request      (request_group),
    .k            (scan_k_group),
    .char_valid   (scan_char_valid),
    .char_error   (scan_char_error),
    .char_comma   (scan_char_comma),
    .active       (scan_active),
    .delay_loadn  (scan_loadn),
    .delay_move   (scan_move),
    .result_valid (result_valid),
    .result_tap   (result_tap),
    .result_count (result_count)
  );

  assign scan_hold = scan_select & {GROUP_LANES{scan_active}};

  // ==========================================================================
  // Scan results and training records, crossings 19 and 18
  // ==========================================================================
  // Each is held in the divided clock from the cycle before its toggle until
  // the next one, and copied two core edges after the toggle is seen. The
  // core side is reset with rst_group, the divided clock side with rst_sclk.
  // A record is copied only by the commissioning block, at the edge that
  // ends its record_valid, because that copy has to outlast a group reset.
  logic                   result_toggle, result_toggle_core, result_toggle_seen, result_take;
  logic [GROUP_LANES-1:0] record_toggle, record_toggle_core, record_toggle_seen;

  always_ff @(posedge sclk or posedge rst_sclk) begin
    if (rst_sclk) begin
      result_toggle <= 1'b0;
      record_toggle <= '0;
    end else begin
      result_toggle <= result_toggle ^ result_valid;
      record_toggle <= record_toggle ^ train_record_valid;
    end
  end

  cdc_sync u_result_sync (
    .clk (clk_core),
    .rst (rst_group),
    .d   (result_toggle),
    .q   (result_toggle_core)
  );

  cdc_sync #(.WIDTH (GROUP_LANES)) u_record_sync (
    .clk (clk_core),
    .rst (rst_group),
    .d   (record_toggle),
    .q   (record_toggle_core)
  );

  always_ff @(posedge clk_core or posedge rst_group) begin
    if (rst_group) begin
      result_toggle_seen <= 1'b0;
      result_take        <= 1'b0;
      scan_result_valid  <= 1'b0;
      scan_result_tap    <= '0;
      scan_result_count  <= '0;
      record_toggle_seen <= '0;
      record_valid       <= '0;
    end else begin
      result_toggle_seen <= result_toggle_core;
      result_take        <= result_toggle_core ^ result_toggle_seen;
      scan_result_valid  <= result_take;
      if (result_take) begin
        scan_result_tap   <= result_tap;
        scan_result_count <= result_count;
      end

      record_toggle_seen <= record_toggle_core;
      record_valid       <= record_toggle_core ^ record_toggle_seen;
    end
  end

  assign record = train_record;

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
      .frame_bad_core  (frame_bad_pulse[i]),
      .code_count_core      (code_count[i]),
      .disparity_count_core (disparity_count[i])
    );
  end

  assign lane_locked = locked_core & {GROUP_LANES{!rst_group}};

endmodule
