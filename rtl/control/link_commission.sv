// ============================================================================
// link_commission.sv : long scan, training records and test mode
// ============================================================================

module link_commission
  import srp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // commands accepted by the register unit
  input  logic                             scan_start,
  input  logic                             scan_abort,
  input  logic [4:0]                       start_lane,
  input  logic [4:0]                       start_k,
  input  logic                             test_write,
  input  logic                             test_value,
  input  logic                             latch_write,
  input  logic                             counter_clear,
  output logic                             scan_running,
  output logic [31:0]                      scan_status,
  output logic                             test_mode,
  output logic                             test_latch,

  // register reads, answered two edges after the index
  input  logic [5:0]                       read_index,
  input  logic                             read_table,
  input  logic                             read_counts,
  output logic [31:0]                      read_data,

  // lane groups
  input  logic [GROUPS-1:0]                group_in_reset,
  input  logic [GROUPS-1:0]                group_running,
  output logic [GROUPS-1:0]                group_scan_request,
  output logic [2:0]                       scan_lane_in_group,
  output logic [4:0]                       scan_k,
  input  logic [GROUPS-1:0]                group_scan_result_valid,
  input  logic [GROUPS-1:0][6:0]           group_scan_result_tap,
  input  logic [GROUPS-1:0][15:0]          group_scan_result_count,
  input  logic [UNITS-1:0]                 frame_record_valid,
  input  train_record_t [UNITS-1:0]        frame_record,

  // 240 Mb/s lanes
  output logic [LINK_LANES-1:0]            link_scan_request,
  input  logic [LINK_LANES-1:0]            link_scan_result_valid,
  input  logic [LINK_LANES-1:0][6:0]       link_scan_result_tap,
  input  logic [LINK_LANES-1:0][15:0]      link_scan_result_count,
  input  logic [LINK_LANES-1:0]            link_record_valid,
  input  train_record_t [LINK_LANES-1:0]   link_record,

  input  logic [3:0][2:0][47:0]            test_counts
);

  localparam int SOURCES = GROUPS + LINK_LANES;

  localparam logic [1:0] SCAN_IDLE    = 2'd0;
  localparam logic [1:0] SCAN_RUNNING = 2'd1;
  localparam logic [1:0] SCAN_DONE    = 2'd2;
  localparam logic [1:0] SCAN_CUT     = 2'd3;

  localparam logic [1:0] CAUSE_NONE   = 2'd0;
  localparam logic [1:0] CAUSE_ABORT  = 2'd1;
  localparam logic [1:0] CAUSE_GROUP  = 2'd2;

  localparam logic [6:0] FRAME_LIMIT  = 7'(FRAME_SCAN_TAPS - 1);
  localparam logic [6:0] LINK_LIMIT   = 7'(LINK_SCAN_TAPS - 1);

  // ==========================================================================
  // Scanned lane
  // ==========================================================================
  // A scan source is one-hot, the lane groups first and then the 240 Mb/s
  // lanes, so the result multiplexers are a single AND-OR.
  logic [SOURCES-1:0] start_source, source;
  logic [2:0]         start_lane_in_group;

  always_comb begin
    start_source        = '0;
    start_lane_in_group = '0;
    if (start_lane >= 5'(UNITS)) begin
      start_source[GROUPS + 32'(start_lane) - UNITS] = 1'b1;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        if (start_lane >= 5'(g * GROUP_LANES) && start_lane < 5'((g + 1) * GROUP_LANES)) begin
          start_source[g]     = 1'b1;
          start_lane_in_group = 3'(start_lane - 5'(g * GROUP_LANES));
        end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0][6:0]   source_tap;
  logic [SOURCES-1:0][15:0]  source_count;
  logic                      result_valid;
  logic [6:0]                result_tap, tap_any;
  logic [15:0]               result_count, count_any;

  assign source_valid = {link_scan_result_valid, group_scan_result_valid};
  assign source_tap   = {link_scan_result_tap, group_scan_result_tap};
  assign source_count = {link_scan_result_count, group_scan_result_count};

  always_comb begin
    tap_any   = '0;
    count_any = '0;
    for (int s = 0; s < SOURCES; s++) begin
      tap_any   = tap_any   | (source_tap[s]   & {7{source[s]}});
      count_any = count_any | (source_count[s] & {16{source[s]}});
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_tap   <= '0;
      result_count <= '0;
    end else begin
      result_valid <= |(source_valid & source);
      result_tap   <= tap_any;
      result_count <= count_any;
    end
  end

  // ==========================================================================
  // Scan state
  // ==========================================================================
  // A result is stored only once the request has been up for 15 cycles. A
  // result of a lane group that was still crossing when its scan was aborted
  // can arrive up to about 10 cycles after the fall, and so a few cycles into
  // a new scan of the same group started at once. The first result of any
  // scan comes after the 16 settling cycles of its first tap.
  logic [1:0]  state, cause;
  logic [6:0]  tap;
  logic [4:0]  lane;
  logic        frame_scan, cut_group, store, last_tap, ending;
  logic [3:0]  request_age;
  logic        request_up, request_settled;

  assign request_up = |group_scan_request || |link_scan_request;

  // The cut is registered, a cycle after the group's level, so that it
  // starts from a flip-flop beside the scan state.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) cut_group <= 1'b0;
    else     cut_group <= scan_running && !scan_abort
                          && |(source[GROUPS-1:0] & (group_in_reset | ~group_running));
  end

  assign scan_running = state == SCAN_RUNNING;
  assign store        = scan_running && result_valid && request_settled
                        && !scan_abort && !cut_group;
  assign last_tap     = result_tap == (frame_scan ? FRAME_LIMIT : LINK_LIMIT);
  assign ending       = scan_abort || cut_group || (store && last_tap);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= SCAN_IDLE;
      cause              <= CAUSE_NONE;
      tap                <= '0;
      lane               <= '0;
      scan_k             <= '0;
      scan_lane_in_group <= '0;
      frame_scan         <= 1'b0;
      source             <= '0;
    end else if (scan_start) begin
      state              <= SCAN_RUNNING;
      cause              <= CAUSE_NONE;
      tap                <= '0;
      lane               <= start_lane;
      scan_k             <= start_k;
      scan_lane_in_group <= start_lane_in_group;
      frame_scan         <= start_lane < 5'(UNITS);
      source             <= start_source;
    end else if (scan_running) begin
      if (scan_abort) begin
        state <= SCAN_CUT;
        cause <= CAUSE_ABORT;
      end else if (cut_group) begin
        state <= SCAN_CUT;
        cause <= CAUSE_GROUP;
      end else if (store) begin
        if (last_tap) state <= SCAN_DONE;
        tap <= last_tap ? result_tap : result_tap + 7'd1;
      end
    end
  end

  // The request rises the cycle after the lane and k are written and falls
  // in the cycle after the scan ends.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_scan_request <= '0;
      link_scan_request  <= '0;
      request_age        <= '0;
      request_settled    <= 1'b0;
    end else begin
      group_scan_request <= (scan_running && !ending) ? source[GROUPS-1:0] : '0;
      link_scan_request  <= (scan_running && !ending) ? source[SOURCES-1:GROUPS] : '0;
      if (!request_up)              request_age <= '0;
      else if (request_age != '1)   request_age <= request_age + 4'd1;
      request_settled <= request_age == 4'd14 || (request_settled && request_up);
    end
  end

  assign scan_status = {3'd0, scan_k, 3'd0, lane, 1'b0, tap, 4'd0, cause, state};

  // ==========================================================================
  // Scan table
  // ==========================================================================
  // Even and odd taps in two 64 x 16 distributed RAMs, so a register read
  // takes both entries of its word. An entry reads 0xFFFF until its measured
  // bit is set, and a start clears every measured bit at once.
  (* ram_style = "distributed" *)
  logic [15:0] table_even [64];
  (* ram_style = "distributed" *)
  logic [15:0] table_odd  [64];
  logic [LINK_SCAN_TAPS-1:0] measured;

  always_ff @(posedge clk) begin
    if (store && !result_tap[0]) table_even[result_tap[6:1]] <= result_count;
    if (store &&  result_tap[0]) table_odd[result_tap[6:1]]  <= result_count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             measured <= '0;
    else if (scan_start) measured <= '0;
    else if (store)      measured[result_tap] <= 1'b1;
  end

  // ==========================================================================
  // Training records
  // ==========================================================================
  // A frame lane's record is held in its group's divided clock and is the
  // only core copy, taken at the pulse two core edges after the group sees
  // the toggle (crossing 18). It is kept through a group reset until the
  // lane's next training ends. A training that ends with a counter clear
  // counts after it.
  logic [TRAINED_LANES-1:0]    record_valid;
  train_record_t [TRAINED_LANES-1:0] record_in, record;
  logic [TRAINED_LANES-1:0][7:0] trainings;

  assign record_valid = {link_record_valid, frame_record_valid};
  assign record_in    = {link_record, frame_record};

  for (genvar l = 0; l < TRAINED_LANES; l++) begin : g_record
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        record[l]    <= '0;
        trainings[l] <= '0;
      end else begin
        if (record_valid[l]) record[l] <= record_in[l];
        if (counter_clear)
          trainings[l] <= {7'd0, record_valid[l]};
        else if (record_valid[l] && trainings[l] != 8'hFF)
          trainings[l] <= trainings[l] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Test mode
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_mode  <= 1'b0;
      test_latch <= 1'b0;
    end else begin
      if (test_write) test_mode <= test_value;
      test_latch <= latch_write;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // TRAIN_RECORD by address bits 4 to 0 and SCAN_TABLE by bits 5 to 0. The
  // TEST_COUNTS word 2m + h is half h of count m, so bits 4 to 1 choose the
  // count. Addresses without a register are refused by the register unit.
  logic [31:0][31:0] record_word;
  logic [15:0][47:0] count_word;
  logic [31:0]       record_read, table_read;
  logic [47:0]       count_read;

  for (genvar w = 0; w < 32; w++) begin : g_record_word
    if (w < TRAINED_LANES) begin : g_lane
      assign record_word[w] = {trainings[w], 3'd0, record[w].last, 3'd0, record[w].first,
                               record[w].found, record[w].tap};
    end else begin : g_none
      assign record_word[w] = '0;
    end
  end

  // good, bad and lost of each input in turn
  for (genvar m = 0; m < 16; m++) begin : g_count_word
    if (m < 12) begin : g_count
      assign count_word[m] = test_counts[m / 3][m % 3];
    end else begin : g_none
      assign count_word[m] = '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_read <= '0;
      count_read  <= '0;
      table_read  <= '0;
      read_data   <= '0;
    end else begin
      record_read <= record_word[read_index[4:0]];
      count_read  <= count_word[read_index[4:1]];
      table_read  <= {measured[{read_index, 1'b1}] ? table_odd[read_index]  : 16'hFFFF,
                      measured[{read_index, 1'b0}] ? table_even[read_index] : 16'hFFFF};

      if (read_table)         read_data <= table_read;
      else if (!read_counts)  read_data <= record_read;
      else if (read_index[0]) read_data <= {16'd0, count_read[47:32]};
      else                    read_data <= count_read[31:0];
    end
  end

endmodule
