// ============================================================================
// tb_commission.sv : link commissioning registers of the core control unit
// ============================================================================

`timescale 1ps/1ps

module tb_commission;
  import srp_pkg::*;

  localparam int  MACHINE_HALF = 12500;
  localparam int  OSC_HALF     = 4000;
  localparam int  STROBE_DELAY = 2000;
  localparam int  GROUP_RESET_CYCLES = 300;
  localparam int  RESULT_GAP   = 20;
  localparam int  FIRST_RESULT = 24;

  localparam logic [1:0] IDLE = 2'd0, RUNNING = 2'd1, DONE = 2'd2, CUT = 2'd3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic machine_clk = 1'b0, osc_clk = 1'b0;
  logic clk_core, rst_clocking, bx_ref, clk_sys, clk_sys90, rst_sys;
  logic [1:0] pll_locked;
  logic machine_running;

  always #MACHINE_HALF machine_clk = ~machine_clk;
  always #OSC_HALF osc_clk = ~osc_clk;

  clock_reset u_clock_reset (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (1'b0),
    .clk_core           (clk_core),
    .rst_core           (rst_clocking),
    .bx_ref             (bx_ref),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .pll_locked         (pll_locked),
    .machine_running    (machine_running)
  );

  logic tb_reset = 1'b0;
  logic rst_core;
  assign rst_core = rst_clocking | tb_reset;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic accept = 1'b0, bc0 = 1'b0, resync = 1'b0;
  logic accept_in, bc0_in, resync_in;
  logic throttle_warning, throttle_busy, throttle_oos, throttle_error;
  logic reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [7:0]  reg_status;
  core_config_t cfg;
  logic us_tick, ev_accept, resync_clear;
  logic [EVENT_BITS-1:0] ev_number;
  logic [11:0] ev_bx;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0][EVENT_BITS-1:0] slot_event;
  logic ev_release = 1'b0;
  logic [SLOT_BITS-1:0] release_slot = '0;
  logic [UNITS-1:0] frame_locked = '1, frame_silent = '0;
  logic [GROUPS-1:0] group_running = '1;
  logic flag_locked = 1'b1;
  logic [3:0] neighbor_locked = '1;
  logic [UNITS-1:0] lane_frame_pulse = '0, lane_error_pulse = '0;
  logic [20:0] exchange_count = '0;
  logic [15:0] readout_count = '0;
  logic [3:0] group_reset_request;
  logic running, monitor_clear;
  table_write_t threshold_write;
  logic clearing;

  logic [GROUPS-1:0]                group_in_reset = '0;
  logic [GROUPS-1:0]                group_scan_request;
  logic [2:0]                       scan_lane_in_group;
  logic [4:0]                       scan_k;
  logic [GROUPS-1:0]                group_scan_result_valid = '0;
  logic [GROUPS-1:0][6:0]           group_scan_result_tap = '0;
  logic [GROUPS-1:0][15:0]          group_scan_result_count = '0;
  logic [UNITS-1:0]                 frame_record_valid = '0;
  train_record_t [UNITS-1:0]        frame_record = '0;
  logic [UNITS-1:0][7:0]            frame_code_count = '0;
  logic [UNITS-1:0][7:0]            frame_disparity_count = '0;
  logic [LINK_LANES-1:0]            link_scan_request;
  logic [LINK_LANES-1:0]            link_scan_result_valid = '0;
  logic [LINK_LANES-1:0][6:0]       link_scan_result_tap = '0;
  logic [LINK_LANES-1:0][15:0]      link_scan_result_count = '0;
  logic [LINK_LANES-1:0]            link_record_valid = '0;
  train_record_t [LINK_LANES-1:0]   link_record = '0;
  logic [LINK_LANES-1:0]            link_code_error = '0;
  logic [LINK_LANES-1:0]            link_disparity_error = '0;
  logic                             test_mode, test_latch, counter_clear;
  logic [3:0][2:0][47:0]            test_counts = '0;

  always @(posedge clk_core) begin
    accept_in <= accept;
    bc0_in    <= bc0;
    resync_in <= resync;
  end

  core_ctrl dut (
    .clk_core                (clk_core),
    .rst_core                (rst_core),
    .bx_ref                  (bx_ref),
    .accept                  (accept_in),
    .bc0                     (bc0_in),
    .resync                  (resync_in),
    .throttle_warning        (throttle_warning),
    .throttle_busy           (throttle_busy),
    .throttle_oos            (throttle_oos),
    .throttle_error          (throttle_error),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_status              (reg_status),
    .reg_rdata               (reg_rdata),
    .cfg                     (cfg),
    .us_tick                 (us_tick),
    .threshold_write         (threshold_write),
    .clearing                (clearing),
    .ev_accept               (ev_accept),
    .ev_number               (ev_number),
    .ev_bx                   (ev_bx),
    .resync_clear            (resync_clear),
    .running                 (running),
    .slot_busy               (slot_busy),
    .slot_event              (slot_event),
    .ev_release              (ev_release),
    .release_slot            (release_slot),
    .frame_locked            (frame_locked),
    .frame_silent            (frame_silent),
    .group_running           (group_running),
    .flag_locked             (flag_locked),
    .neighbor_locked         (neighbor_locked),
    .lane_frame_pulse        (lane_frame_pulse),
    .lane_error_pulse        (lane_error_pulse),
    .exchange_count          (exchange_count),
    .readout_count           (readout_count),
    .group_reset_request     (group_reset_request),
    .config_status           (32'd0),
    .offset_least            ({4{16'h7FFF}}),
    .offset_greatest         ({4{16'h8000}}),
    .offset_late             (4'd0),
    .config_error            (1'b0),
    .monitor_clear           (monitor_clear),
    .group_in_reset          (group_in_reset),
    .group_scan_request      (group_scan_request),
    .scan_lane_in_group      (scan_lane_in_group),
    .scan_k                  (scan_k),
    .group_scan_result_valid (group_scan_result_valid),
    .group_scan_result_tap   (group_scan_result_tap),
    .group_scan_result_count (group_scan_result_count),
    .frame_record_valid      (frame_record_valid),
    .frame_record            (frame_record),
    .frame_code_count        (frame_code_count),
    .frame_disparity_count   (frame_disparity_count),
    .link_scan_request       (link_scan_request),
    .link_scan_result_valid  (link_scan_result_valid),
    .link_scan_result_tap    (link_scan_result_tap),
    .link_scan_result_count  (link_scan_result_count),
    .link_record_valid       (link_record_valid),
    .link_record             (link_record),
    .link_code_error         (link_code_error),
    .link_disparity_error    (link_disparity_error),
    .test_mode               (test_mode),
    .test_latch              (test_latch),
    .counter_clear           (counter_clear),
    .test_counts             (test_counts)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0, errors = 0;
  string plant;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 60) $display("FAIL %s (at %0t ps)", what, $time);
    end
  endtask

  // ==========================================================================
  // Lane groups and 240 Mb/s lanes
  // ==========================================================================
  // A group reset holds the group for GROUP_RESET_CYCLES and zeroes its Gray
  // count copies, as rst_group does on the core side of crossing 17. A scan
  // model answers every request with one result per RESULT_GAP cycles, the
  // count of each tap taken from scan_value, and stops when the level falls.
  // The last result of a scan can be held back for the abort cases.
  int     reset_left [GROUPS];
  bit     hold_last = 1'b0, release_last = 1'b0;
  int     frame_errors_code [UNITS], frame_errors_disparity [UNITS];

  function automatic logic [15:0] scan_value(input int lane, input int tap, input int k);
    int v = (lane * 977 + tap * 131 + k * 29) % 1000;
    if (v < 300) return 16'd0;
    if (v > 950) return 16'hFFFF;
    return 16'(v * 61);
  endfunction

  int     group_tap [GROUPS], group_wait [GROUPS];
  bit     group_on [GROUPS];
  int     group_lane [GROUPS], group_k [GROUPS];
  int     link_tap [LINK_LANES], link_wait [LINK_LANES];
  bit     link_on [LINK_LANES];
  int     link_k [LINK_LANES];
  int     requests_seen = 0;
  int     watch_group = 0;
  wire    watched_in_reset = group_in_reset[watch_group];

  always @(posedge clk_core) begin
    #100;
    group_scan_result_valid = '0;
    link_scan_result_valid  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_reset_request[g] || rst_core) reset_left[g] = GROUP_RESET_CYCLES;
      group_in_reset[g] = reset_left[g] > 0;
      if (reset_left[g] > 0) reset_left[g]--;
      if (group_in_reset[g])
        for (int u = 6 * g; u < 6 * g + 6; u++) begin
          frame_code_count[u]      = '0;
          frame_disparity_count[u] = '0;
        end

      if (!group_scan_request[g] || group_in_reset[g] || !group_running[g]) begin
        group_on[g] = 1'b0;
      end else if (!group_on[g] && group_tap[g] < 0) begin
        // waits for the request to fall after a whole scan
      end else begin
        if (!group_on[g]) begin
          group_on[g]   = 1'b1;
          group_tap[g]  = 0;
          group_wait[g] = FIRST_RESULT;
          group_lane[g] = 6 * g + int'(scan_lane_in_group);
          group_k[g]    = int'(scan_k);
          requests_seen++;
        end
        if (group_wait[g] > 0) group_wait[g]--;
        if (group_wait[g] == 0 &&
            !(hold_last && group_tap[g] == FRAME_SCAN_TAPS - 1 && !release_last)) begin
          group_scan_result_valid[g] = 1'b1;
          group_scan_result_tap[g]   = 7'(group_tap[g]);
          group_scan_result_count[g] = scan_value(group_lane[g], group_tap[g], group_k[g]);
          group_tap[g]++;
          group_wait[g] = RESULT_GAP;
          if (group_tap[g] == FRAME_SCAN_TAPS) begin
            group_on[g]  = 1'b0;
            group_tap[g] = -1;
          end
        end
      end
      if (!group_scan_request[g]) group_tap[g] = 0;
    end

    for (int i = 0; i < LINK_LANES; i++) begin
      if (!link_scan_request[i]) begin
        link_on[i]  = 1'b0;
        link_tap[i] = 0;
      end else if (!link_on[i] && link_tap[i] < 0) begin
      end else begin
        if (!link_on[i]) begin
          link_on[i]   = 1'b1;
          link_tap[i]  = 0;
          link_wait[i] = FIRST_RESULT;
          link_k[i]    = int'(scan_k);
          requests_seen++;
        end
        if (link_wait[i] > 0) link_wait[i]--;
        if (link_wait[i] == 0 &&
            !(hold_last && link_tap[i] == LINK_SCAN_TAPS - 1 && !release_last)) begin
          link_scan_result_valid[i] = 1'b1;
          link_scan_result_tap[i]   = 7'(link_tap[i]);
          link_scan_result_count[i] = scan_value(24 + i, link_tap[i], link_k[i]);
          link_tap[i]++;
          link_wait[i] = RESULT_GAP;
          if (link_tap[i] == LINK_SCAN_TAPS) begin
            link_on[i]  = 1'b0;
            link_tap[i] = -1;
          end
        end
      end
    end
  end

  // at most one scan request up at a time, and its lane and k held
  always @(posedge clk_core) begin
    if (!rst_core)
      check($countones({group_scan_request, link_scan_request}) <= 1,
            $sformatf("scan requests %b %b up together", group_scan_request, link_scan_request));
  end

  // microseconds with busy, as counter 5 takes them
  int busy_us = 0;

  always @(posedge clk_core) if (!rst_core && us_tick && throttle_busy) busy_us++;

  // every accepted event is released two cycles later
  bit auto_release = 1'b0;
  int accepts_seen = 0;
  logic [SLOT_BITS-1:0] release_queue [$];

  always @(posedge clk_core) begin
    if (!rst_core && ev_accept) begin
      accepts_seen++;
      if (auto_release) release_queue.push_back(ev_number[SLOT_BITS-1:0]);
    end
    #100;
    ev_release = 1'b0;
    if (release_queue.size() > 0) begin
      ev_release   = 1'b1;
      release_slot = release_queue.pop_front();
    end
  end

  // test_latch and counter_clear are single-cycle pulses
  int latch_pulses = 0, clear_pulses = 0;
  bit latch_q = 1'b0, clear_q = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (test_latch) latch_pulses++;
      if (counter_clear) clear_pulses++;
      check(!(test_latch && latch_q), "test_latch high for two cycles");
      check(!(counter_clear && clear_q), "counter_clear high for two cycles");
    end
    latch_q = test_latch;
    clear_q = counter_clear;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_bx(input int count);
    repeat (count) @(posedge machine_clk);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [7:0] status,
                            output logic [31:0] value);
    int waited = 0;
    @(posedge clk_core);
    #100;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge clk_core);
    #100;
    reg_req = 1'b0;
    while (reg_ack !== 1'b1 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < 1000, $sformatf("register 0x%04x answered", address));
    status = reg_status;
    value  = reg_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [7:0] expected, input string what = "");
    logic [7:0]  status;
    logic [31:0] value;
    reg_access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("write 0x%04x = 0x%08x status 0x%02x, expected 0x%02x %s",
                                        address, data, status, expected, what));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    reg_access(1'b0, address, 32'd0, status, value);
    check(status == STATUS_OK, $sformatf("read 0x%04x status 0x%02x", address, status));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input string what = "");
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("0x%04x reads 0x%08x, expected 0x%08x %s",
                                       address, value, expected, what));
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================
  logic [15:0]   table_model [128];
  logic [31:0]   status_model = '0;
  bit            test_model = 1'b0;
  train_record_t record_model [TRAINED_LANES];
  int            trainings [TRAINED_LANES];
  longint        code_model [TRAINED_LANES], disparity_model [TRAINED_LANES];

  function automatic int scan_limit(input int lane);
    return lane < UNITS ? FRAME_SCAN_TAPS - 1 : LINK_SCAN_TAPS - 1;
  endfunction

  function automatic logic [31:0] status_word(input logic [1:0] state, input logic [1:0] cause,
                                              input int tap, input int lane, input int k);
    return {3'd0, 5'(k), 3'd0, 5'(lane), 1'b0, 7'(tap), 4'd0, cause, state};
  endfunction

  function automatic logic [31:0] record_word(input int lane);
    train_record_t r = record_model[lane];
    return {8'(trainings[lane]), 3'd0, r.last, 3'd0, r.first, r.found, r.tap};
  endfunction

  task automatic model_core_reset();
    foreach (table_model[t]) table_model[t] = 16'hFFFF;
    status_model = '0;
    test_model   = 1'b0;
    for (int l = 0; l < TRAINED_LANES; l++) begin
      record_model[l]    = '0;
      trainings[l]       = 0;
      code_model[l]      = 0;
      disparity_model[l] = 0;
    end
  endtask

  task automatic expect_table(input string what);
    logic [31:0] value;
    for (int j = 0; j < 64; j++) begin
      reg_read(REG_SCAN_TABLE + 16'(j), value);
      check(value == {table_model[2 * j + 1], table_model[2 * j]},
            $sformatf("SCAN_TABLE 0x%04x reads 0x%08x, expected 0x%08x %s", REG_SCAN_TABLE + 16'(j),
                      value, {table_model[2 * j + 1], table_model[2 * j]}, what));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic core_reset();
    @(posedge machine_clk);
    #1000;
    tb_reset = 1'b1;
    test_counts = '0;
    frame_code_count = '0;
    frame_disparity_count = '0;
    wait_bx(4);
    @(posedge machine_clk);
    #1000;
    tb_reset = 1'b0;
    model_core_reset();
  endtask

  task automatic give_record(input int lane, input train_record_t r);
    @(posedge clk_core);
    #100;
    if (lane < UNITS) begin
      frame_record[lane]       = r;
      frame_record_valid[lane] = 1'b1;
    end else begin
      link_record[lane - UNITS]       = r;
      link_record_valid[lane - UNITS] = 1'b1;
    end
    @(posedge clk_core);
    #100;
    frame_record_valid = '0;
    link_record_valid  = '0;
    record_model[lane] = r;
    if (trainings[lane] < 255) trainings[lane]++;
  endtask

  function automatic train_record_t some_record(input int lane, input int n);
    train_record_t r;
    int step = lane < UNITS ? 4 : 8;
    int points = lane < UNITS ? 24 : 16;
    r.first = 5'((lane + n) % (points - 3));
    r.last  = r.first + 5'(2 + (n % 2));
    r.found = 1'b1;
    r.tap   = 7'((int'(r.first) + int'(r.last)) * step / 2);
    return r;
  endfunction

  // errors of one lane: a frame lane's Gray copy steps, a 240 Mb/s lane pulses
  task automatic give_errors(input int lane, input int code, input int disparity);
    for (int i = 0; i < (code > disparity ? code : disparity); i++) begin
      @(posedge clk_core);
      #100;
      if (lane < UNITS) begin
        if (i < code)      frame_code_count[lane]++;
        if (i < disparity) frame_disparity_count[lane]++;
      end else begin
        link_code_error[lane - UNITS]      = i < code;
        link_disparity_error[lane - UNITS] = i < disparity;
      end
      @(posedge clk_core);
      #100;
      link_code_error      = '0;
      link_disparity_error = '0;
      repeat (3) @(posedge clk_core);
    end
    code_model[lane]      += code;
    disparity_model[lane] += disparity;
  endtask

  // a scan start taken, with the request and its lane and k checked
  task automatic start_scan(input int lane, input int k);
    logic [31:0] value;
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | (k << 8) | lane, STATUS_OK, "scan start");
    foreach (table_model[t]) table_model[t] = 16'hFFFF;
    status_model = status_word(RUNNING, 2'd0, 0, lane, k);
    reg_read(REG_SCAN_STATUS, value);
    check(value[1:0] == RUNNING && value[14:8] <= 7'd1 && value[20:16] == 5'(lane) &&
          value[28:24] == 5'(k), $sformatf("SCAN_STATUS 0x%08x after a start of lane %0d k %0d",
                                            value, lane, k));
    if (lane < UNITS)
      check(group_scan_request == GROUPS'(1 << (lane / 6)) && link_scan_request == '0 &&
            scan_lane_in_group == 3'(lane % 6) && scan_k == 5'(k),
            $sformatf("request of group %0d lane %0d k %0d", lane / 6, lane % 6, k));
    else
      check(link_scan_request == LINK_LANES'(1 << (lane - UNITS)) && group_scan_request == '0 &&
            scan_k == 5'(k), $sformatf("request of link lane %0d k %0d", lane - UNITS, k));
  endtask

  // the results of a whole scan stored, then the request lowered
  task automatic finish_scan(input int lane, input int k);
    int waited = 0;
    while ((group_scan_request != '0 || link_scan_request != '0) && waited < 10000) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < 10000, $sformatf("request of lane %0d lowered after the last tap", lane));
    for (int t = 0; t <= scan_limit(lane); t++) table_model[t] = scan_value(lane, t, k);
    status_model = status_word(DONE, 2'd0, scan_limit(lane), lane, k);
    expect_reg(REG_SCAN_STATUS, status_model, "after the last tap");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  localparam int LINK_CLEAN = 24;

  // every register of the commissioning block, in address order
  int          read_addresses [$];

  task automatic list_registers();
    read_addresses = {int'(REG_SCAN_CONTROL), int'(REG_TEST_CONTROL), int'(REG_TEST_LATCH),
                      int'(REG_SCAN_STATUS)};
    for (int l = 0; l < TRAINED_LANES; l++) read_addresses.push_back(int'(REG_TRAIN_RECORD) + l);
    for (int l = 0; l < TRAINED_LANES; l++) read_addresses.push_back(int'(REG_CODE_ERRORS) + l);
    for (int l = 0; l < TRAINED_LANES; l++) read_addresses.push_back(int'(REG_DISPARITY_ERRORS) + l);
    for (int r = 0; r < 24; r++) read_addresses.push_back(int'(REG_TEST_COUNTS) + r);
    for (int j = 0; j < 64; j++) read_addresses.push_back(int'(REG_SCAN_TABLE) + j);
  endtask

  function automatic logic [31:0] test_count_word(input int index);
    int n = index / 6, field = index % 6;
    logic [47:0] c = test_counts[n][field / 2];
    return field % 2 ? {16'd0, c[47:32]} : c[31:0];
  endfunction

  function automatic logic [31:0] model_word(input int address);
    if (address >= REG_SCAN_TABLE)
      return {table_model[2 * (address - REG_SCAN_TABLE) + 1], table_model[2 * (address - REG_SCAN_TABLE)]};
    if (address >= REG_TEST_COUNTS)      return test_count_word(address - REG_TEST_COUNTS);
    if (address >= REG_DISPARITY_ERRORS) return 32'(disparity_model[address - REG_DISPARITY_ERRORS]);
    if (address >= REG_CODE_ERRORS)      return 32'(code_model[address - REG_CODE_ERRORS]);
    if (address >= REG_TRAIN_RECORD)     return record_word(address - REG_TRAIN_RECORD);
    if (address == REG_SCAN_STATUS)      return status_model;
    if (address == REG_TEST_CONTROL)     return {31'd0, test_model};
    return 32'd0;
  endfunction

  // the request presented so that it executes in the first cycles with
  // clearing low
  task automatic first_cycle_read(input int address, input logic [31:0] expected, input string what);
    wait (clearing === 1'b0);
    #100;
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 16'(address);
    @(posedge clk_core);
    #100;
    reg_req = 1'b0;
    wait (reg_ack === 1'b1);
    check(reg_status == STATUS_OK && reg_rdata == expected,
          $sformatf("0x%04x reads 0x%08x status 0x%02x in the first cycle %s, expected 0x%08x",
                    address, reg_rdata, reg_status, what, expected));
  endtask

  // Before each reset the records, error counts, test mode and a whole scan
  // hold other values, so every register shows its reset value only if
  // the reset took it there.
  task automatic case_core_reset();
    $display("case core_reset");
    list_registers();
    foreach (read_addresses[i]) begin
      int address = read_addresses[i];
      give_record(i % TRAINED_LANES, some_record(i % TRAINED_LANES, i));
      give_errors(i % TRAINED_LANES, 2, 3);
      reg_write(REG_TEST_CONTROL, 32'd1, STATUS_OK);
      test_counts = {12{48'h1234_5678_9ABC}};
      if (address == REG_SCAN_STATUS || address >= REG_SCAN_TABLE) begin
        start_scan(LINK_CLEAN + i % 5, 3);
        finish_scan(LINK_CLEAN + i % 5, 3);
      end
      wait_core(200);
      core_reset();
      first_cycle_read(read_addresses[i], model_word(read_addresses[i]), "after a core reset");
      check(test_mode === 1'b0 && group_scan_request == '0 && link_scan_request == '0,
            "test mode and scan requests low after a core reset");
    end
  endtask

  // Group g is reset with records, counts and a scan of one of its lanes
  // standing. In the first cycle after its reset ends the scan reads cut
  // with cause 2 and the records and counts read unchanged.
  task automatic case_group_reset();
    int addresses [$];
    int cut_tap;
    $display("case group_reset");
    for (int g = 0; g < GROUPS; g++) begin
      addresses = {int'(REG_SCAN_STATUS)};
      for (int u = 6 * g; u < 6 * g + 6; u++) begin
        addresses.push_back(int'(REG_TRAIN_RECORD) + u);
        addresses.push_back(int'(REG_CODE_ERRORS) + u);
        addresses.push_back(int'(REG_DISPARITY_ERRORS) + u);
      end
      addresses.push_back(int'(REG_TRAIN_RECORD) + 25);
      addresses.push_back(int'(REG_CODE_ERRORS) + 26);
      foreach (addresses[i]) begin
        int lane = 6 * g + i % 6;
        give_record(lane, some_record(lane, i + g));
        give_errors(lane, 1 + i % 3, i % 2);
        start_scan(lane, 2);
        while (group_tap[g] < 20 + i) @(posedge clk_core);
        wait_core(3);
        reg_write(REG_GROUP_RESET, 32'(1 << g), STATUS_OK, "group reset");
        watch_group = g;
        wait (watched_in_reset === 1'b1);
        cut_tap = group_tap[g];
        for (int t = 0; t < 128; t++) table_model[t] = (t < cut_tap) ? scan_value(lane, t, 2) : 16'hFFFF;
        wait (watched_in_reset === 1'b0);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = 16'(addresses[i]);
        @(posedge clk_core);
        #100;
        reg_req = 1'b0;
        wait (reg_ack === 1'b1);
        if (addresses[i] == REG_SCAN_STATUS)
          check(reg_rdata[3:0] == {2'd2, CUT} && reg_rdata[14:8] == 7'(cut_tap) &&
                reg_rdata[20:16] == 5'(lane) && reg_rdata[28:24] == 5'd2,
                $sformatf("SCAN_STATUS 0x%08x in the first cycle after a reset of group %0d, expected cut, cause 2, tap %0d",
                          reg_rdata, g, cut_tap));
        else
          check(reg_status == STATUS_OK && reg_rdata == model_word(addresses[i]),
                $sformatf("0x%04x reads 0x%08x in the first cycle after a reset of group %0d, expected 0x%08x",
                          addresses[i], reg_rdata, g, model_word(addresses[i])));
        check(group_scan_request == '0, "scan request low after a group reset");
      end

      // the Gray copies restart at 0 with the group, and nothing is taken twice
      give_errors(6 * g + 1, 5, 4);
      wait_core(400);
      expect_reg(REG_CODE_ERRORS + 16'(6 * g + 1), 32'(code_model[6 * g + 1]), "after the group reset");
      expect_reg(REG_DISPARITY_ERRORS + 16'(6 * g + 1), 32'(disparity_model[6 * g + 1]),
                 "after the group reset");
    end
    expect_table("after group resets");
  endtask

  // Specification 10.7 and Interface 8 rows 32 to 36
  task automatic case_refusals();
    logic [31:0] status_before, value;
    $display("case refusals");
    start_scan(27, 4);
    finish_scan(27, 4);

    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_OK);
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 5, STATUS_REFUSED, "scan start with run enable set");
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_REFUSED, "test mode with run enable set");
    check(!test_mode, "test mode low after a refused setting");
    strobe_run();
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);
    check(slot_busy != '0, "an event outstanding after the run");
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 25, STATUS_REFUSED, "scan start with an event outstanding");
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_REFUSED, "test mode with an event outstanding");
    reg_write(REG_SCAN_CONTROL, 32'h0000_0000, STATUS_OK, "abort with no scan");
    reg_write(REG_TEST_CONTROL, 32'd0, STATUS_OK, "test mode cleared");
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s]) begin
        @(posedge clk_core);
        #100;
        release_queue.push_back(SLOT_BITS'(s));
      end
    wait_core(40);
    check(slot_busy == '0, "events released");

    for (int lane = 29; lane < 32; lane++)
      reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | lane, STATUS_REFUSED, $sformatf("lane %0d", lane));
    for (int k = 21; k < 32; k++)
      reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | (k << 8) | 3, STATUS_REFUSED, $sformatf("k %0d", k));

    group_running[1] = 1'b0;
    wait_core(40);
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 8, STATUS_REFUSED, "frame lane of a stopped group");
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 26, STATUS_OK, "240 Mb/s lane while a group is stopped");
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 26, STATUS_REFUSED, "start on the lane being scanned");
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 2, STATUS_REFUSED, "start on another lane");
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_REFUSED, "run enable during a scan");
    check(!cfg.run_enable, "run enable low after a refused write");
    check(link_scan_request == 5'b00100, "scan of lane 26 goes on");
    reg_write(REG_BOARD_ID, 32'h33, STATUS_OK, "other register write during a scan");
    reg_write(REG_SCAN_CONTROL, 32'h0000_0000, STATUS_OK, "abort");
    group_running[1] = 1'b1;
    wait_core(40);

    reg_read(REG_SCAN_STATUS, status_before);
    check(status_before[3:0] == {2'd1, CUT}, $sformatf("SCAN_STATUS 0x%08x after an abort", status_before));
    for (int t = 0; t < 128; t++)
      table_model[t] = (t < int'(status_before[14:8])) ? scan_value(26, t, 0) : 16'hFFFF;
    status_model = status_before;

    // refused starts change nothing
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_OK);
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 12, STATUS_REFUSED, "start with run enable, table kept");
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);
    reg_write(REG_SCAN_CONTROL, 32'h0001_1500 | 12, STATUS_REFUSED, "k 21, table kept");
    expect_reg(REG_SCAN_STATUS, status_before, "after refused starts");
    expect_table("after refused starts");

    // test mode blocks run enable, and clearing it is always taken
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_OK);
    check(test_mode, "test mode set");
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_REFUSED, "run enable in test mode");
    reg_write(REG_TEST_CONTROL, 32'd0, STATUS_OK);
    check(!test_mode, "test mode cleared");

    // rows 32 and 33: the first of two executed commands is taken
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_OK);
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 24, STATUS_REFUSED, "start after run enable");
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_REFUSED, "test mode after run enable");
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_OK);
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_REFUSED, "run enable after test mode");
    reg_write(REG_TEST_CONTROL, 32'd0, STATUS_OK);
    start_scan(24, 0);
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_REFUSED, "run enable after a start");
    finish_scan(24, 0);
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_OK, "run enable after the scan");
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);

    // rows 35 and 36: group reset and start in both orders
    reg_write(REG_GROUP_RESET, 32'h4, STATUS_OK);
    reg_write(REG_SCAN_CONTROL, 32'h0001_0000 | 13, STATUS_REFUSED, "start after a reset of its group");
    wait (group_in_reset[2] === 1'b0);
    wait_core(40);
    start_scan(13, 1);
    reg_write(REG_GROUP_RESET, 32'h4, STATUS_OK);
    reg_read(REG_SCAN_STATUS, value);
    check(value[3:0] == {2'd2, CUT}, $sformatf("SCAN_STATUS 0x%08x after a start then a group reset", value));
    check(group_scan_request == '0, "request lowered by the group reset");
    wait (group_in_reset[2] === 1'b0);
    wait_core(40);
    reg_write(REG_GROUP_RESET, 32'h2, STATUS_OK);
    start_scan(14, 1);
    reg_read(REG_SCAN_STATUS, value);
    check(value[1:0] == RUNNING, "reset of another group leaves the scan running");
    finish_scan(14, 1);

    // a forwarded clock stopping cuts the scan
    start_scan(20, 2);
    while (group_tap[3] < 30) @(posedge clk_core);
    group_running[3] = 1'b0;
    wait_core(60);
    reg_read(REG_SCAN_STATUS, value);
    check(value[3:0] == {2'd2, CUT}, $sformatf("SCAN_STATUS 0x%08x after a clock stop", value));
    check(group_scan_request == '0, "request lowered by a clock stop");
    group_running[3] = 1'b1;
    wait_core(40);
  endtask

  task automatic strobe_run();
    wait_bx(2);
    @(posedge machine_clk);
    #STROBE_DELAY;
    resync = 1'b1;
    @(posedge machine_clk);
    #STROBE_DELAY;
    resync = 1'b0;
    wait_bx(4);
    @(posedge machine_clk);
    #STROBE_DELAY;
    accept = 1'b1;
    @(posedge machine_clk);
    #STROBE_DELAY;
    accept = 1'b0;
    wait_bx(4);
  endtask

  // Interface 8 row 37: the abort executes in cycles around the store of
  // the last tap. Done with the last entry, or cut with cause 1 and the last
  // entry 0xFFFF, and the request low either way.
  task automatic case_abort_end();
    logic [31:0] value, last_pair;
    int dones = 0, cuts = 0;
    $display("case abort_end");
    for (int offset = -6; offset <= 8; offset++) begin
      int lane = (offset % 2 == 0) ? 28 : 5;
      hold_last    = 1'b1;
      release_last = 1'b0;
      start_scan(lane, 1);
      while ((lane < UNITS ? group_tap[0] : link_tap[4]) != scan_limit(lane)) @(posedge clk_core);
      wait_core(RESULT_GAP + 2);
      fork
        reg_write(REG_SCAN_CONTROL, 32'h0, STATUS_OK, "abort at the end");
        begin
          wait_core(offset + 7);
          #100;
          release_last = 1'b1;
        end
      join
      hold_last = 1'b0;
      wait_core(10);
      check(group_scan_request == '0 && link_scan_request == '0,
            $sformatf("request low after an abort at offset %0d", offset));
      reg_read(REG_SCAN_STATUS, value);
      reg_read(REG_SCAN_TABLE + 16'(scan_limit(lane) / 2), last_pair);
      if (value[1:0] == DONE) begin
        dones++;
        check(value[3:2] == 2'd0 && value[14:8] == 7'(scan_limit(lane)) &&
              last_pair[31:16] == scan_value(lane, scan_limit(lane), 1),
              $sformatf("done at offset %0d: status 0x%08x, last pair 0x%08x", offset, value, last_pair));
      end else begin
        cuts++;
        check(value[3:0] == {2'd1, CUT} && value[14:8] == 7'(scan_limit(lane)) &&
              last_pair[31:16] == 16'hFFFF &&
              last_pair[15:0] == scan_value(lane, scan_limit(lane) - 1, 1),
              $sformatf("cut at offset %0d: status 0x%08x, last pair 0x%08x", offset, value, last_pair));
      end
    end
    $display("abort against the end: %0d done, %0d cut", dones, cuts);
    check(dones > 0 && cuts > 0, "the offsets cover both outcomes");
  endtask

  // records, training counts and the counter clear
  task automatic case_records();
    logic [31:0] value;
    $display("case records");
    for (int l = 0; l < TRAINED_LANES; l++) begin
      train_record_t none = '0;
      give_record(l, (l % 7 == 3) ? none : some_record(l, 1));
      give_record(l, some_record(l, 2));
    end
    for (int l = 0; l < TRAINED_LANES; l++) expect_reg(REG_TRAIN_RECORD + 16'(l), record_word(l), "record");
    for (int n = 0; n < 260; n++) give_record(7, some_record(7, n));
    check(trainings[7] == 255, "model saturates");
    expect_reg(REG_TRAIN_RECORD + 16'd7, record_word(7), "trainings saturated at 255");
    for (int n = 0; n < 258; n++) give_record(27, some_record(27, n));
    expect_reg(REG_TRAIN_RECORD + 16'd27, record_word(27), "trainings saturated at 255");

    // counter clear: trainings and error counts 0, other fields kept
    give_errors(3, 4, 2);
    give_errors(28, 3, 5);
    wait_core(400);
    expect_reg(REG_CODE_ERRORS + 16'd28, 32'(code_model[28]), "before the clear");
    reg_write(REG_GROUP_RESET, 32'h10, STATUS_OK);
    for (int l = 0; l < TRAINED_LANES; l++) begin
      trainings[l] = 0;
      code_model[l] = 0;
      disparity_model[l] = 0;
    end
    check(clear_pulses > 0, "counter_clear pulsed");
    wait_core(400);
    for (int l = 0; l < TRAINED_LANES; l++) begin
      expect_reg(REG_TRAIN_RECORD + 16'(l), record_word(l), "after a counter clear");
      expect_reg(REG_CODE_ERRORS + 16'(l), 32'd0, "after a counter clear");
      expect_reg(REG_DISPARITY_ERRORS + 16'(l), 32'd0, "after a counter clear");
    end
  endtask

  // Interface 8 row 41 as the core sees it: every TEST_LATCH write is one
  // latch pulse, also with the counts changing in that cycle, and each
  // TEST_COUNTS register reads its part of the latched counts
  task automatic case_test_latch();
    int latches_earlier;
    logic [31:0] value;
    $display("case test_latch");
    latches_earlier = latch_pulses;
    for (int i = 0; i < 8; i++) begin
      fork
        reg_write(REG_TEST_LATCH, 32'(i), STATUS_OK, "latch");
        repeat (4 + i) begin
          @(posedge clk_core);
          #100;
          test_counts[i % 4][0] = test_counts[i % 4][0] + 1;
        end
      join
    end
    wait_core(4);
    check(latch_pulses == latches_earlier + 8, $sformatf("%0d latch pulses for 8 writes", latch_pulses - latches_earlier));
    expect_reg(REG_TEST_LATCH, 32'd0, "write-only reads 0");
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 3; c++) test_counts[n][c] = {16'(16'hA000 + 16 * n + c), 32'(32'h1000_0000 * (n + 1) + c)};
    for (int r = 0; r < 24; r++) expect_reg(REG_TEST_COUNTS + 16'(r), test_count_word(r), "TEST_COUNTS");
    for (int a = 16'h11B8; a < 16'h11C0; a++) begin
      logic [7:0] status;
      reg_access(1'b0, 16'(a), 32'd0, status, value);
      check(status == STATUS_BAD_ADDRESS && value == 0, $sformatf("0x%04x answers bad address", a));
    end
    for (int i = 0; i < 3; i++) begin
      logic [7:0] status;
      logic [15:0] gap = (i == 0) ? 16'h115D : (i == 1) ? 16'h117F : 16'h119D;
      reg_access(1'b0, gap, 32'd0, status, value);
      check(status == STATUS_BAD_ADDRESS && value == 0, $sformatf("0x%04x answers bad address", gap));
    end
    reg_write(REG_SCAN_STATUS, 32'd1, STATUS_BAD_ADDRESS, "write to SCAN_STATUS");
    reg_write(REG_TEST_COUNTS, 32'd1, STATUS_BAD_ADDRESS, "write to TEST_COUNTS");
    reg_write(REG_TEST_CONTROL, 32'd1, STATUS_OK);
    expect_reg(REG_TEST_CONTROL, 32'd1, "test mode reads back");
    check(test_mode, "test_mode follows TEST_CONTROL");
    reg_write(REG_TEST_CONTROL, 32'd0, STATUS_OK);
    check(!test_mode, "test_mode cleared");
  endtask

  // Interface 6.3: all 151 counters at the fastest rate of their group for
  // many scans of the block, then every total read
  longint counter_total [151];

  task automatic case_counter_block(input int cycles);
    logic [31:0] value;
    int bx_high = 0;
    $display("case counter_block");
    reg_write(REG_GROUP_RESET, 32'h10, STATUS_OK);
    busy_us = 0;
    wait_core(400);
    foreach (counter_total[i]) counter_total[i] = 0;
    accepts_seen = 0;
    auto_release = 1'b1;
    reg_write(REG_RUN_CONTROL, 32'd1, STATUS_OK);
    wait_bx(2);
    @(posedge machine_clk);
    #STROBE_DELAY;
    resync = 1'b1;
    @(posedge machine_clk);
    #STROBE_DELAY;
    resync = 1'b0;
    wait_bx(4);
    counter_total[2] = 1;

    fork
      // accepts and BC0 in every BX
      begin
        @(posedge machine_clk);
        #STROBE_DELAY;
        accept = 1'b1;
        bc0    = 1'b1;
        repeat (cycles / 3) @(posedge machine_clk);
        #STROBE_DELAY;
        accept = 1'b0;
        bc0    = 1'b0;
      end
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk_core);
        #100;
        exchange_count   = {(i % 8 == 0) ? 5'h1F : 5'h00, 16'hFFFF};
        readout_count    = 16'hFFFF;
        lane_frame_pulse = (i % 1032 == 5) ? '1 : '0;
        lane_error_pulse = (i % 16 == 3) ? '1 : '0;
        link_code_error      = (i % 5 == 1) ? '1 : '0;
        link_disparity_error = (i % 5 == 2) ? '1 : '0;
        if (i % 2 == 0) for (int u = 0; u < UNITS; u++) begin
          frame_code_count[u]++;
          frame_disparity_count[u]++;
        end
        for (int c = 8; c < 40; c++) counter_total[c]++;
        if (i % 8 == 0) for (int c = 40; c < 45; c++) counter_total[c]++;
        if (i % 1032 == 5) for (int u = 0; u < UNITS; u++) counter_total[45 + u]++;
        if (i % 16 == 3) for (int u = 0; u < UNITS; u++) counter_total[69 + u]++;
        if (i % 2 == 0) for (int u = 0; u < UNITS; u++) begin
          counter_total[93 + u]++;
          counter_total[122 + u]++;
        end
        if (i % 5 == 1) for (int n = 0; n < LINK_LANES; n++) counter_total[117 + n]++;
        if (i % 5 == 2) for (int n = 0; n < LINK_LANES; n++) counter_total[146 + n]++;
        if (i == cycles - 1) begin
          @(posedge clk_core);
          #100;
          exchange_count       = '0;
          readout_count        = '0;
          lane_frame_pulse     = '0;
          lane_error_pulse     = '0;
          link_code_error      = '0;
          link_disparity_error = '0;
        end
      end
      // BC0s sampled
      repeat (cycles / 3 + 4) begin
        @(posedge machine_clk);
        if (bc0) bx_high++;
      end
    join
    wait_bx(8);
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);
    wait_core(400);
    auto_release = 1'b0;
    counter_total[0] = accepts_seen;
    counter_total[3] = bx_high;
    check(accepts_seen >= cycles / 3 - 8, $sformatf("%0d accepts in %0d BX", accepts_seen, cycles / 3));

    for (int c = 0; c < 151; c++) begin
      logic [15:0] address;
      if (c < 45)       address = REG_CORE_COUNTERS + 16'(c);
      else if (c < 69)  address = REG_LANE_FRAMES + 16'(c - 45);
      else if (c < 93)  address = REG_LANE_ERRORS + 16'(c - 69);
      else if (c < 122) address = REG_CODE_ERRORS + 16'(c - 93);
      else              address = REG_DISPARITY_ERRORS + 16'(c - 122);
      reg_read(address, value);
      if (c == 5)
        check(value <= 32'(busy_us) && value + 2 >= 32'(busy_us),
              $sformatf("counter 5 reads %0d, %0d microseconds with busy", value, busy_us));
      else
      check(value == 32'(counter_total[c]),
            $sformatf("counter %0d (0x%04x) reads %0d, expected %0d", c, address, value, counter_total[c]));
    end
    $display("counter block: %0d core cycles, %0d accepts, %0d frame lane errors of each kind a lane",
             cycles, accepts_seen, counter_total[93]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int g = 0; g < GROUPS; g++) begin
      reset_left[g] = 0;
      group_tap[g] = 0;
      group_on[g] = 1'b0;
    end
    for (int i = 0; i < LINK_LANES; i++) begin
      link_tap[i] = 0;
      link_on[i] = 1'b0;
    end
    model_core_reset();
    wait (pll_locked == 2'b11);
    wait (rst_clocking === 1'b1);
    wait (rst_clocking === 1'b0);
    wait (clearing === 1'b0);
    wait_core(10);

    case_test_latch();
    case_records();
    case_refusals();
    case_abort_end();
    case_group_reset();
    case_counter_block(30000);
    case_core_reset();

    if (errors == 0) $display("PASS tb_commission: %0d checks", checks);
    else             $display("FAIL tb_commission: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_commission: timeout");
    $finish;
  end

endmodule
