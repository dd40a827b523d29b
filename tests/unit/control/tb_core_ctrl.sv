// ============================================================================
// tb_core_ctrl.sv : core control unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_core_ctrl;
  import srp_pkg::*;

  localparam int  MACHINE_HALF = 12500;
  localparam int  OSC_HALF     = 4000;
  localparam real CORE_PERIOD  = 25000.0 / 3.0;
  localparam int  STROBE_DELAY = 2000;

  // Planted faults, each of which must fail: +plant=busy13 runs the burst
  // with busy level 13, +plant=bxref delays bx_ref by one core cycle after
  // the second reset, +plant=xout shows an unknown throttle line,
  // +plant=inflight removes the refusal of writes while slots are reserved,
  // +plant=silent leaves silent lanes out of the error line, +plant=late
  // leaves the late offset bits out of the warning line.
  string plant;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic machine_clk = 1'b0, osc_clk = 1'b0, machine_stop = 1'b0;
  logic core_reset_request = 1'b0;
  logic clk_core, rst_clocking, bx_ref, clk_sys, clk_sys90, rst_sys;
  logic [1:0] pll_locked;
  logic machine_running;

  always begin
    #MACHINE_HALF;
    if (!machine_stop) machine_clk = ~machine_clk;
  end

  always #OSC_HALF osc_clk = ~osc_clk;

  clock_reset u_clock_reset (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (core_reset_request),
    .clk_core           (clk_core),
    .rst_core           (rst_clocking),
    .bx_ref             (bx_ref),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .pll_locked         (pll_locked),
    .machine_running    (machine_running)
  );

  // extra core reset, released on a chosen core edge
  logic tb_reset = 1'b0;
  logic rst_core;
  logic bx_ref_late, bx_ref_dut, delay_bx_ref = 1'b0;

  assign rst_core = rst_clocking | tb_reset;

  always @(posedge clk_core) bx_ref_late <= bx_ref;
  assign bx_ref_dut = delay_bx_ref ? bx_ref_late : bx_ref;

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
  logic [UNITS-1:0] frame_locked = '1, frame_silent = '0, frame_silent_dut;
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

  // link commissioning, tied off
  logic [GROUPS-1:0]     group_scan_request;
  logic [2:0]            scan_lane_in_group;
  logic [4:0]            scan_k;
  logic [LINK_LANES-1:0] link_scan_request;
  logic                  test_mode, test_latch, counter_clear;

  // input registers of the strobes' I/O cells, as in the top level
  always @(posedge clk_core) begin
    accept_in <= accept;
    bc0_in    <= bc0;
    resync_in <= resync;
  end

  logic hide_silent = 1'b0;

  assign frame_silent_dut = hide_silent ? '0 : frame_silent;

  // exchange monitor outputs, empty after every core reset as the
  // exchange leaves them
  localparam logic [15:0] LEAST_EMPTY    = 16'h7FFF;
  localparam logic [15:0] GREATEST_EMPTY = 16'h8000;

  logic [31:0]      config_status = '0;
  logic [3:0][15:0] offset_least = {4{LEAST_EMPTY}}, offset_greatest = {4{GREATEST_EMPTY}};
  logic [3:0]       offset_late = '0, offset_late_dut;
  logic             config_error = 1'b0;
  logic             hide_late = 1'b0;

  assign offset_late_dut = hide_late ? '0 : offset_late;

  always @(posedge rst_core) begin
    config_status   = '0;
    offset_least    = {4{LEAST_EMPTY}};
    offset_greatest = {4{GREATEST_EMPTY}};
    offset_late     = '0;
    config_error    = 1'b0;
  end

  core_ctrl dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .bx_ref              (bx_ref_dut),
    .accept              (accept_in),
    .bc0                 (bc0_in),
    .resync              (resync_in),
    .throttle_warning    (throttle_warning),
    .throttle_busy       (throttle_busy),
    .throttle_oos        (throttle_oos),
    .throttle_error      (throttle_error),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_status          (reg_status),
    .reg_rdata           (reg_rdata),
    .cfg                 (cfg),
    .us_tick             (us_tick),
    .threshold_write     (threshold_write),
    .clearing            (clearing),
    .ev_accept           (ev_accept),
    .ev_number           (ev_number),
    .ev_bx               (ev_bx),
    .resync_clear        (resync_clear),
    .slot_busy           (slot_busy),
    .slot_event          (slot_event),
    .ev_release          (ev_release),
    .release_slot        (release_slot),
    .frame_locked        (frame_locked),
    .frame_silent        (frame_silent_dut),
    .group_running       (group_running),
    .flag_locked         (flag_locked),
    .neighbor_locked     (neighbor_locked),
    .lane_frame_pulse    (lane_frame_pulse),
    .lane_error_pulse    (lane_error_pulse),
    .exchange_count      (exchange_count),
    .readout_count       (readout_count),
    .group_reset_request (group_reset_request),
    .running             (running),
    .config_status       (config_status),
    .offset_least        (offset_least),
    .offset_greatest     (offset_greatest),
    .offset_late         (offset_late_dut),
    .config_error        (config_error),
    .monitor_clear       (monitor_clear),
    .group_in_reset          ('0),
    .group_scan_request      (group_scan_request),
    .scan_lane_in_group      (scan_lane_in_group),
    .scan_k                  (scan_k),
    .group_scan_result_valid ('0),
    .group_scan_result_tap   ('0),
    .group_scan_result_count ('0),
    .frame_record_valid      ('0),
    .frame_record            ('0),
    .frame_code_count        ('0),
    .frame_disparity_count   ('0),
    .link_scan_request       (link_scan_request),
    .link_scan_result_valid  ('0),
    .link_scan_result_tap    ('0),
    .link_scan_result_count  ('0),
    .link_record_valid       ('0),
    .link_record             ('0),
    .link_code_error         ('0),
    .link_disparity_error    ('0),
    .test_mode               (test_mode),
    .test_latch              (test_latch),
    .counter_clear           (counter_clear),
    .test_counts             ('0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0, errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s (at %0t ps)", what, $time);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  realtime machine_edge_time;
  int      bx_index = 0;

  always @(posedge machine_clk) begin
    machine_edge_time = $realtime;
    bx_index++;
  end

  int accepts_seen = 0, clears_seen = 0;
  int last_number, last_bx;
  realtime last_accept_time;

  always @(posedge clk_core) begin
    if (!rst_core && ev_accept) begin
      accepts_seen++;
      last_number      = int'(ev_number);
      last_bx          = int'(ev_bx);
      last_accept_time = $realtime;
      check(slot_busy[ev_number[SLOT_BITS-1:0]] &&
            slot_event[ev_number[SLOT_BITS-1:0]] == ev_number,
            $sformatf("slot %0d reserved for event %0d", ev_number[SLOT_BITS-1:0], ev_number));
    end
    if (!rst_core && resync_clear) clears_seen++;
  end

  // The configuration changes, and run enable rises, only in a cycle in
  // which no slot is reserved. The outstanding count always equals the
  // number of reserved slots.
  localparam int CONFIG_BITS = $bits(core_config_t);

  logic [CONFIG_BITS-2:0] settings_before;
  logic [SLOTS-1:0]       busy_before;
  logic                   run_before, reset_before = 1'b1;

  always @(posedge clk_core) begin
    if (!rst_core && !reset_before) begin
      if (cfg[CONFIG_BITS-2:0] != settings_before)
        check(busy_before == '0, $sformatf("configuration changed with slots %04x reserved",
                                           busy_before));
      if (cfg.run_enable && !run_before)
        check(busy_before == '0, $sformatf("run enable set with slots %04x reserved",
                                           busy_before));
    end
    if (!rst_core)
      check(int'(dut.outstanding) == $countones(slot_busy),
            $sformatf("outstanding %0d with %0d slots reserved", dut.outstanding,
                      $countones(slot_busy)));
    if (!rst_core && !clearing && threshold_write.valid)
      check(busy_before == '0 && !run_before,
            $sformatf("table write on the bus with slots %04x reserved", busy_before));
    settings_before = cfg[CONFIG_BITS-2:0];
    busy_before     = slot_busy;
    run_before      = cfg.run_enable;
    reset_before    = rst_core;
  end

  // Core edges of the last request, answer and bus write, each counted on
  // the edge that ends its cycle, and the clearing sweep after the last
  // core reset: its cycles and whether it wrote 0 to every index in order.
  int           core_edge = 0, request_edge = 0, answer_edge = 0, bus_edge = 0;
  int           bus_writes = 0, clear_cycles = 0, sweep_writes = 0;
  bit           sweep_in_order = 1'b1;
  table_write_t bus_last;

  always @(posedge clk_core) begin
    core_edge++;
    if (reg_req) request_edge = core_edge;
    if (reg_ack) answer_edge = core_edge;
    if (rst_core) begin
      clear_cycles   = 0;
      sweep_writes   = 0;
      sweep_in_order = 1'b1;
    end else if (clearing) begin
      clear_cycles++;
      if (threshold_write.valid) begin
        if ({threshold_write.unit, threshold_write.crystal} != 10'(sweep_writes) ||
            threshold_write.data != '0)
          sweep_in_order = 1'b0;
        sweep_writes++;
      end
    end else if (threshold_write.valid) begin
      bus_edge = core_edge;
      bus_last = threshold_write;
      bus_writes++;
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  // Strobes change shortly after a machine clock edge and last one BX.
  realtime strobe_time;

  task automatic strobe(input bit a, input bit b, input bit r);
    @(posedge machine_clk);
    strobe_time = $realtime;
    #STROBE_DELAY;
    accept = a;
    bc0    = b;
    resync = r;
    @(posedge machine_clk);
    #STROBE_DELAY;
    accept = 1'b0;
    bc0    = 1'b0;
    resync = 1'b0;
  endtask

  task automatic wait_bx(input int count);
    repeat (count) @(posedge machine_clk);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [7:0] status,
                            output logic [31:0] value);
    int waited;
    @(posedge clk_core);
    #100;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge clk_core);
    #100;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < 1000, $sformatf("register 0x%04x answered", address));
    status = reg_status;
    value  = reg_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [7:0] expect_status);
    logic [7:0]  status;
    logic [31:0] value;
    reg_access(1'b1, address, data, status, value);
    check(status == expect_status,
          $sformatf("write 0x%04x status 0x%02x, expected 0x%02x", address, status, expect_status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    reg_access(1'b0, address, 32'd0, status, value);
    check(status == STATUS_OK, $sformatf("read 0x%04x status 0x%02x", address, status));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected,
          $sformatf("register 0x%04x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // counters reach the RAM within one scan
  task automatic expect_counter(input logic [15:0] address, input int expected);
    logic [31:0] value;
    wait_core(200);
    reg_read(address, value);
    check(value == 32'(expected),
          $sformatf("counter 0x%04x is %0d, expected %0d", address, value, expected));
  endtask

  task automatic set_run(input bit enable);
    reg_write(REG_RUN_CONTROL, {31'd0, enable}, STATUS_OK);
  endtask

  // assert the extra reset and release it on the core edge that is
  // `position` edges after a machine clock edge
  // position 0, 1 or 2 releases it for the core edge 1, 2 or 3 after a
  // machine clock edge
  task automatic core_reset_at(input int position);
    @(posedge machine_clk);
    #1000;
    tb_reset = 1'b1;
    wait_bx(4);
    @(posedge machine_clk);
    #1000;
    repeat (position) @(posedge clk_core);
    #100;
    tb_reset = 1'b0;
  endtask

  task automatic release_event(input int slot);
    @(posedge clk_core);
    #100;
    ev_release   = 1'b1;
    release_slot = SLOT_BITS'(slot);
    @(posedge clk_core);
    #100;
    ev_release = 1'b0;
  endtask

  task automatic release_all();
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s]) release_event(s);
  endtask

  task automatic start_run();
    set_run(1'b1);
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(2);
  endtask

  // core cycles from the machine edge of the last strobe to ev_accept
  function automatic int accept_latency();
    return int'((last_accept_time - strobe_time) / CORE_PERIOD);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_registers();
    logic [31:0] value;
    logic [7:0]  status;
    $display("case registers");
    expect_reg(REG_RUN_CONTROL, 32'd0);
    expect_reg(REG_CLASS_TABLE, 32'(DEFAULT_CLASS_TABLE));
    expect_reg(REG_MAP_DEADLINE, 32'(DEFAULT_MAP_DEADLINE));
    expect_reg(REG_RELAY_DEADLINE, 32'(DEFAULT_RELAY_DEADLINE));
    expect_reg(REG_THROTTLE, {19'd0, DEFAULT_BUSY_LEVEL, 3'd0, DEFAULT_WARNING_LEVEL});
    expect_reg(REG_BX_PHASE, 32'(DEFAULT_BX_PHASE));
    expect_reg(REG_FRAME_TIMEOUT, 32'(DEFAULT_FRAME_TIMEOUT));
    expect_reg(REG_PRIM_TIMEOUT, 32'(DEFAULT_PRIM_TIMEOUT));
    check(cfg.busy_level == 5'd12 && cfg.warning_level == 5'd10, "cfg throttle defaults");
    expect_reg(REG_OFFSET_LIMIT, 32'(DEFAULT_OFFSET_LIMIT));
    check(cfg.prim_timeout == DEFAULT_PRIM_TIMEOUT && cfg.class_table == 16'hAA50 &&
          cfg.run_enable == 1'b0 && cfg.weight == '0 &&
          cfg.offset_limit == DEFAULT_OFFSET_LIMIT, "cfg fields in struct order");

    reg_write(REG_BOARD_ID, 32'h5A, STATUS_OK);
    expect_reg(REG_BOARD_ID, 32'h5A);
    reg_write(REG_WEIGHT + 16'd9, 32'h0001_8001, STATUS_OK);
    expect_reg(REG_WEIGHT + 16'd9, 32'h0000_8001);
    reg_write(REG_BX_PHASE, 32'd3, STATUS_OK);
    expect_reg(REG_BX_PHASE, 32'd2);
    reg_write(REG_BX_PHASE, 32'd1, STATUS_OK);

    // bits 15 to 0 only, a signed count of core cycles
    reg_write(REG_OFFSET_LIMIT, 32'hABCD_FFC0, STATUS_OK);
    expect_reg(REG_OFFSET_LIMIT, 32'h0000_FFC0);
    check(cfg.offset_limit == 16'hFFC0 && cfg.window_5x5 == 1'b0 && cfg.weight[0] == '0,
          "OFFSET_LIMIT in cfg between WINDOW and the weights");
    reg_write(REG_OFFSET_LIMIT, 32'(DEFAULT_OFFSET_LIMIT), STATUS_OK);

    // agreement and offset registers as the exchange presents them, ranges
    // sign-extended
    config_status      = 32'h83C6_0241;
    offset_least[0]    = 16'hFFF6;
    offset_least[1]    = 16'h0023;
    offset_least[2]    = 16'h8000;
    offset_least[3]    = 16'h0000;
    offset_greatest[0] = 16'h0040;
    offset_greatest[1] = 16'hFFFF;
    offset_greatest[2] = 16'h7FFF;
    offset_greatest[3] = 16'h1234;
    wait_core(2);
    expect_reg(REG_CONFIG_STATUS, 32'h83C6_0241);
    expect_reg(REG_OFFSET_STATUS, 32'd0);
    expect_reg(REG_OFFSET_RANGE + 16'd0, 32'hFFFF_FFF6);
    expect_reg(REG_OFFSET_RANGE + 16'd1, 32'h0000_0040);
    expect_reg(REG_OFFSET_RANGE + 16'd2, 32'h0000_0023);
    expect_reg(REG_OFFSET_RANGE + 16'd3, 32'hFFFF_FFFF);
    expect_reg(REG_OFFSET_RANGE + 16'd4, 32'hFFFF_8000);
    expect_reg(REG_OFFSET_RANGE + 16'd5, 32'h0000_7FFF);
    expect_reg(REG_OFFSET_RANGE + 16'd6, 32'h0000_0000);
    expect_reg(REG_OFFSET_RANGE + 16'd7, 32'h0000_1234);
    foreach (offset_late[l]) begin
      offset_late = 4'(1 << l);
      wait_core(2);
      expect_reg(REG_OFFSET_STATUS, 32'(1 << l));
    end
    offset_late = '0;
    for (int a = 0; a < 10; a++) begin
      reg_access(1'b1, REG_CONFIG_STATUS + 16'(a), 32'd0, status, value);
      check(status == STATUS_BAD_ADDRESS,
            $sformatf("write to read-only 0x%04x", REG_CONFIG_STATUS + 16'(a)));
    end
    config_status   = '0;
    offset_least    = {4{LEAST_EMPTY}};
    offset_greatest = {4{GREATEST_EMPTY}};

    reg_access(1'b0, 16'h1022, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "unknown address 0x1022");
    reg_access(1'b0, 16'h1013, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "unknown address 0x1013");
    reg_access(1'b0, 16'h11B8, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "unknown address 0x11b8");
    reg_access(1'b0, 16'h1047, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "unknown address 0x1047");
    reg_access(1'b1, REG_STATUS, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "write to STATUS");
    reg_access(1'b1, REG_LANE_FRAMES, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "write to a counter");
    expect_reg(REG_CORE_COUNTERS + 16'd44, 32'd0);
    expect_reg(REG_CORE_COUNTERS + 16'd45, 32'd0);
    expect_reg(REG_CORE_COUNTERS + 16'd47, 32'd0);
    reg_access(1'b1, REG_CORE_COUNTERS + 16'd44, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "write to counter 44");
    reg_access(1'b0, REG_LANE_ERRORS + 16'd24, 32'd0, status, value);
    check(status == STATUS_BAD_ADDRESS, "address past LANE_ERRORS");

    reg_read(REG_STATUS, value);
    check(value[12] && value[10] && value[9], "waiting, busy and out of sync after reset");
  endtask

  logic [31:0] value_seen;

  // Latencies in core cycles from the request to the answer: 6 for a table
  // write, 4 for a table read as for every other register. The bus carries
  // an accepted write 3 cycles after the request, so the answer comes 3
  // cycles after stage 0 and 1 after the slices write it.
  localparam int TABLE_WRITE_CYCLES = 6;
  localparam int TABLE_READ_CYCLES  = 4;
  localparam int TABLE_BUS_CYCLES   = 3;

  task automatic table_access(input bit write, input logic [15:0] address,
                              input logic [31:0] data, input logic [7:0] expect_status,
                              input logic [31:0] expect_value, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    int          writes;
    writes = bus_writes;
    reg_access(write, address, data, status, value);

    // the monitor takes the answer on the edge that ends its cycle
    @(posedge clk_core);
    #100;
    check(status == expect_status,
          $sformatf("%s: 0x%04x status 0x%02x, expected 0x%02x", what, address, status,
                    expect_status));
    if (expect_status == STATUS_OK || expect_status == STATUS_REFUSED)
      check(value == expect_value,
            $sformatf("%s: 0x%04x answers 0x%08x, expected 0x%08x", what, address, value,
                      expect_value));
    if (write && expect_status == STATUS_OK) begin
      check(bus_writes == writes + 1 && bus_edge - request_edge == TABLE_BUS_CYCLES &&
            {bus_last.unit, bus_last.crystal} == address[9:0] && bus_last.data == data,
            $sformatf("%s: 0x%04x on the bus %0d cycles after the request", what, address,
                      bus_edge - request_edge));
      check(answer_edge - request_edge == TABLE_WRITE_CYCLES,
            $sformatf("%s: write answered after %0d cycles", what, answer_edge - request_edge));
    end else begin
      check(bus_writes == writes, $sformatf("%s: 0x%04x puts nothing on the bus", what, address));
    end
    if (!write && expect_status == STATUS_OK)
      check(answer_edge - request_edge == TABLE_READ_CYCLES,
            $sformatf("%s: read answered after %0d cycles", what, answer_edge - request_edge));
  endtask

  task automatic case_threshold_table();
    logic [15:0] unknown [9];
    string       order;
    $display("case threshold_table");
    order = sweep_in_order ? "in order" : "out of order";
    check(clear_cycles == 771 && sweep_writes == 768 && sweep_in_order,
          $sformatf("clearing for %0d cycles with %0d sweep writes %s", clear_cycles,
                    sweep_writes, order));

    // cleared, written at the extremes, read back at once
    table_access(1'b0, REG_THRESHOLD_TABLE, 32'd0, STATUS_OK, 32'd0, "cleared entry");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h02F8, 32'd0, STATUS_OK, 32'd0, "cleared entry");
    table_access(1'b1, REG_THRESHOLD_TABLE + 16'h00A3, 32'h8000_0000, STATUS_OK, 32'h8000_0000, "write");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h00A3, 32'd0, STATUS_OK, 32'h8000_0000, "read back");
    table_access(1'b1, REG_THRESHOLD_TABLE + 16'h02F8, 32'h7FFF_FFFF, STATUS_OK, 32'h7FFF_FFFF, "write");
    table_access(1'b1, REG_THRESHOLD_TABLE + 16'h0018, 32'hFFFF_FF9C, STATUS_OK, 32'hFFFF_FF9C, "write");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h02F8, 32'd0, STATUS_OK, 32'h7FFF_FFFF, "read back");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h0018, 32'd0, STATUS_OK, 32'hFFFF_FF9C, "read back");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h0017, 32'd0, STATUS_OK, 32'd0, "neighbor entry");
    reg_read(REG_BOARD_ID, value_seen);
    @(posedge clk_core);
    #100;
    check(answer_edge - request_edge == TABLE_READ_CYCLES, "other registers keep their latency");

    // removed class thresholds, gaps and units 24 to 31
    unknown = '{16'h1010, 16'h1011, 16'h1012, 16'h2019, 16'h203F, 16'h22FF, 16'h2300, 16'h23FF,
                16'h2400};
    foreach (unknown[k]) begin
      table_access(1'b1, unknown[k], 32'h1234_5678, STATUS_BAD_ADDRESS, 32'd0, "unknown address");
      table_access(1'b0, unknown[k], 32'd0, STATUS_BAD_ADDRESS, 32'd0, "unknown address");
    end

    // refused during a run, answered with the entry it keeps
    set_run(1'b1);
    table_access(1'b1, REG_THRESHOLD_TABLE + 16'h00A3, 32'd5, STATUS_REFUSED, 32'h8000_0000,
                 "write during a run");
    set_run(1'b0);
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h00A3, 32'd0, STATUS_OK, 32'h8000_0000,
                 "entry kept after a refused write");
  endtask

  // GROUP_RESET pulses: lane group requests and monitor_clear, each for
  // exactly one cycle and in the same cycle
  task automatic watch_group_reset(input logic [31:0] data, input logic [3:0] groups,
                                   input bit clear);
    int seen = 0, clears = 0, together = 0;
    fork
      reg_write(REG_GROUP_RESET, data, STATUS_OK);
      repeat (20) begin
        @(posedge clk_core);
        if (group_reset_request != 4'h0) begin
          seen++;
          check(group_reset_request == groups, "group reset request shape");
        end
        if (monitor_clear) clears++;
        if (monitor_clear && group_reset_request == groups) together++;
      end
    join
    check(seen == ((groups != 4'h0) ? 1 : 0),
          $sformatf("GROUP_RESET 0x%08x: group reset pulse lasts one cycle (%0d)", data, seen));
    check(clears == (clear ? 1 : 0) && together == clears,
          $sformatf("GROUP_RESET 0x%08x: %0d monitor_clear cycles", data, clears));
  endtask

  task automatic case_refused();
    logic [31:0] value;
    logic [7:0]  status;
    $display("case refused");
    set_run(1'b1);
    reg_access(1'b1, REG_BOARD_ID, 32'h77, status, value);
    check(status == STATUS_REFUSED, "CFG write refused during a run");
    check(value == 32'h5A, "refused write answers the unchanged value");
    expect_reg(REG_BOARD_ID, 32'h5A);
    check(cfg.board_id == 8'h5A, "cfg unchanged by a refused write");
    reg_access(1'b1, REG_WEIGHT, 32'h1234, status, value);
    check(status == STATUS_REFUSED, "weight write refused during a run");
    reg_access(1'b1, REG_OFFSET_LIMIT, 32'h0000_0100, status, value);
    check(status == STATUS_REFUSED && value == 32'(DEFAULT_OFFSET_LIMIT),
          "OFFSET_LIMIT write refused during a run");
    check(cfg.offset_limit == DEFAULT_OFFSET_LIMIT, "cfg.offset_limit unchanged by a refused write");

    watch_group_reset(32'h5, 4'h5, 1'b0);
    watch_group_reset(32'h25, 4'h5, 1'b1);
    watch_group_reset(32'h20, 4'h0, 1'b1);
    watch_group_reset(32'hFFFF_FFCA, 4'hA, 1'b0);
    set_run(1'b0);
    watch_group_reset(32'h20, 4'h0, 1'b1);
    reg_write(REG_BOARD_ID, 32'h77, STATUS_OK);
    expect_reg(REG_BOARD_ID, 32'h77);
  endtask

  // Second review, V1: while any slot is reserved every configuration write
  // and the write that sets run enable are refused and change nothing, and
  // clearing run enable, GROUP_RESET and reads still work.
  localparam int CONFIG_REGISTERS = 24;

  function automatic logic [15:0] config_address(input int index);
    if (index < 10)      return REG_BOARD_ID + 16'(index);
    else if (index < 13) return REG_THRESHOLD_TABLE + 16'((index - 10) * 299);
    else if (index < 23) return REG_WEIGHT + 16'(index - 13);
    else                 return REG_OFFSET_LIMIT;
  endfunction

  // a different legal value, since BX_PHASE reads 3 as 2
  function automatic logic [31:0] changed_value(input logic [15:0] address,
                                                input logic [31:0] value);
    if (address == REG_BX_PHASE) return (value == 32'd1) ? 32'd2 : 32'd1;
    return value ^ 32'd1;
  endfunction

  logic [31:0]  old_value [CONFIG_REGISTERS];
  core_config_t config_kept;

  task automatic case_in_flight();
    logic [31:0] value;
    logic [7:0]  status;
    $display("case in_flight");
    if (plant == "inflight") force dut.u_regs.events_outstanding = 1'b0;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      reg_read(config_address(i), value);
      old_value[i] = value;
    end

    start_run();
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(2);
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(slot_busy == 16'h0003, "two events in flight");

    // clearing run enable is always accepted
    reg_access(1'b1, REG_RUN_CONTROL, 32'd0, status, value);
    check(status == STATUS_OK && value == 32'd0 && !cfg.run_enable,
          "run enable cleared with events in flight");

    config_kept = cfg;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      reg_access(1'b1, config_address(i), changed_value(config_address(i), old_value[i]),
                 status, value);
      check(status == STATUS_REFUSED,
            $sformatf("configuration write 0x%04x refused while slots reserved (status 0x%02x)",
                      config_address(i), status));
      check(value == old_value[i],
            $sformatf("refused write 0x%04x answers the unchanged value", config_address(i)));
      expect_reg(config_address(i), old_value[i]);
    end
    check(cfg == config_kept, "configuration unchanged by refused writes while slots reserved");

    reg_access(1'b1, REG_RUN_CONTROL, 32'd1, status, value);
    check(status == STATUS_REFUSED && value == 32'd0 && !cfg.run_enable,
          "run enable set refused while slots reserved");
    reg_write(REG_RUN_CONTROL, 32'd0, STATUS_OK);
    reg_write(REG_GROUP_RESET, 32'h0, STATUS_OK);
    reg_read(REG_STATUS, value);
    check(value[4:0] == 5'd2, "STATUS read with events in flight");

    // still refused with one left, accepted once the last is released
    release_event(0);
    wait_core(4);
    reg_access(1'b1, REG_BOARD_ID, changed_value(REG_BOARD_ID, old_value[0]), status, value);
    check(status == STATUS_REFUSED, "configuration write refused with one slot reserved");
    release_event(1);
    wait_core(4);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      reg_access(1'b1, config_address(i), changed_value(config_address(i), old_value[i]),
                 status, value);
      check(status == STATUS_OK && value == changed_value(config_address(i), old_value[i]),
            $sformatf("configuration write 0x%04x accepted after the last release",
                      config_address(i)));
      reg_write(config_address(i), old_value[i], STATUS_OK);
    end
    check(cfg == config_kept, "configuration restored");
    set_run(1'b1);
    check(cfg.run_enable, "run enable set after the last release");
    set_run(1'b0);
    if (plant == "inflight") release dut.u_regs.events_outstanding;
  endtask

  task automatic case_resync_start();
    logic [31:0] value;
    int previous, clears;
    $display("case resync_start");
    previous = accepts_seen;
    set_run(1'b1);
    wait_bx(4);
    check(throttle_busy && throttle_oos, "busy and out of sync while waiting for resync");
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous, "accept ignored while waiting for resync");

    clears = clears_seen;
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(3);
    check(clears_seen == clears + 1, "one resync_clear cycle per resync");
    check(!throttle_busy && !throttle_oos, "running after resync");
    reg_read(REG_STATUS, value);
    check(!value[12], "STATUS no longer waiting");
    expect_reg(REG_EVENT_NUMBER, 32'd0);

    for (int i = 0; i < 5; i++) begin
      strobe(1'b1, 1'b0, 1'b0);
      wait_bx(3);
      check(accepts_seen == previous + i + 1 && last_number == i,
            $sformatf("accept %0d numbered %0d", i, last_number));
    end
    check(slot_busy == 16'h001F, "slots 0 to 4 reserved");
    expect_reg(REG_EVENT_NUMBER, 32'd4);
    expect_reg(REG_STATUS, 32'h0000_0005);
    release_event(2);
    wait_core(4);
    check(slot_busy == 16'h001B, "slot 2 released");
    release_event(2);
    wait_core(4);
    check(slot_busy == 16'h001B, "release of a free slot changes nothing");
    // two more accepts were counted in case in_flight
    expect_counter(REG_CORE_COUNTERS + 16'd0, 7);
    expect_counter(REG_CORE_COUNTERS + 16'd4, 1);
  endtask

  task automatic case_reset_resync();
    logic [7:0] reset_status;
    int previous;
    realtime reset_start, reset_end;
    $display("case reset_resync");
    @(posedge clk_sys);
    #100;
    core_reset_request = 1'b1;
    @(posedge clk_sys);
    #100;
    core_reset_request = 1'b0;
    wait (rst_clocking === 1'b1);
    reset_start = $realtime;
    wait (rst_clocking === 1'b0);
    reset_end = $realtime;

    // core down during the clearing, answered in the first cycle after it
    wait_core(2);
    table_access(1'b1, REG_THRESHOLD_TABLE + 16'h00A3, 32'd9, STATUS_CORE_DOWN, 32'd0,
                 "write during the clearing");
    table_access(1'b0, REG_THRESHOLD_TABLE + 16'h00A3, 32'd0, STATUS_CORE_DOWN, 32'd0,
                 "read during the clearing");
    reg_access(1'b1, REG_BOARD_ID, 32'h66, reset_status, value_seen);
    check(reset_status == STATUS_CORE_DOWN, "configuration write during the clearing");
    wait (clearing === 1'b0);
    #100;
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = REG_THRESHOLD_TABLE + 16'h00A3;
    @(posedge clk_core);
    #100;
    reg_req = 1'b0;
    wait (reg_ack === 1'b1);
    check(reg_status == STATUS_OK && reg_rdata == 32'd0, "entry cleared in the first cycle after the clearing");
    expect_reg(REG_BOARD_ID, 32'd0);
    check(clear_cycles == 771 && sweep_writes == 768 && sweep_in_order,
          "clearing sweep after a core reset request");
    check(reset_end - reset_start > 5.0e6,
          $sformatf("core reset held %0.2f us", (reset_end - reset_start) / 1.0e6));

    wait_bx(4);
    check(throttle_busy && throttle_oos, "waiting for resync after core reset");
    check(slot_busy == '0, "core reset frees every slot");
    set_run(1'b1);
    previous = accepts_seen;
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous, "accept ignored after core reset");
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(3);
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous + 1 && last_number == 0, "numbering restarts at 0 after reset and resync");
    expect_counter(REG_CORE_COUNTERS + 16'd2, 1);
    release_all();
  endtask

  task automatic case_resync_bx();
    int previous, clears;
    $display("case resync_bx");
    previous = accepts_seen;
    clears = clears_seen;
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    strobe(1'b1, 1'b0, 1'b1);
    wait_bx(3);
    check(accepts_seen == previous + 1, "accept in the resync BX ignored");
    check(clears_seen == clears + 1, "resync taken with an accept");
    check(slot_busy == '0, "resync frees every slot");
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous + 2 && last_number == 0, "first accept after resync is event 0");

    // stopped: accepts ignored, a resync ignored, the event in flight kept
    set_run(1'b0);
    clears = clears_seen;
    strobe(1'b1, 1'b0, 1'b0);
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(3);
    check(accepts_seen == previous + 2, "accept ignored while stopped");
    check(clears_seen == clears && slot_busy == 16'h0001, "resync ignored while stopped");
    check(throttle_busy && !throttle_oos, "stopped: busy without out of sync");
    release_all();
    set_run(1'b1);
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(2);
  endtask

  // Case 6 of the second review: accepts at BX 0, 3, 25, 100 and 240 once
  // busy is up, the accept at BX 0 being the one that raises it.
  task automatic strobe_at(input realtime base, input int bx);
    while ($realtime < base + real'(bx) * 25000.0 - 12500.0) #1000;
    strobe(1'b1, 1'b0, 1'b0);
    check(int'((strobe_time - base) / 25000.0) == bx,
          $sformatf("strobe at BX %0d (%0.1f)", bx, (strobe_time - base) / 25000.0));
  endtask

  task automatic case_throttle_burst(input int level, input bit expect_overflow);
    int previous, overflow_count;
    realtime base;
    logic [31:0] value;
    $display("case throttle_burst level %0d", level);
    set_run(1'b0);
    reg_write(REG_THROTTLE, 32'((level << 8) | 10), STATUS_OK);
    start_run();
    previous = accepts_seen;
    reg_read(REG_CORE_COUNTERS + 16'd1, value);
    overflow_count = int'(value);

    for (int i = 0; i < level - 1; i++) begin
      strobe(1'b1, 1'b0, 1'b0);
      wait_bx(2);
    end
    wait_bx(2);
    check(!throttle_busy, $sformatf("not busy at %0d outstanding", level - 1));

    strobe(1'b1, 1'b0, 1'b0);
    base = strobe_time;
    while ($realtime < base + 3.0 * 25000.0 - 1000.0) #1000;
    check(throttle_busy, "busy previous the accept at BX 3");
    check(throttle_warning, "warning with busy");
    strobe_at(base, 3);
    strobe_at(base, 25);
    strobe_at(base, 100);
    strobe_at(base, 240);
    wait_bx(3);

    if (expect_overflow) begin
      check(throttle_oos, "busy one slot late overflows at BX 240");
      check(accepts_seen == previous + 16, "the accept at BX 240 is not reserved");
    end else begin
      check(!throttle_oos, "no overflow for the largest legal burst after busy");
      check(accepts_seen == previous + level + 4, "every accept of the burst reserved");
    end
    expect_counter(REG_CORE_COUNTERS + 16'd1, overflow_count + (expect_overflow ? 1 : 0));
    release_all();
    set_run(1'b0);
    reg_write(REG_THROTTLE, 32'h0000_0C0A, STATUS_OK);
  endtask

  // The slot model showed that a unit resetting its slot state on an
  // overflowed accept takes the new event's frame into the old event.
  // An overflow therefore leaves the slot and ev_accept alone.
  task automatic case_overflow();
    int previous;
    logic [EVENT_BITS-1:0] held;
    logic [31:0] value;
    $display("case overflow");
    start_run();
    previous = accepts_seen;
    for (int i = 0; i < SLOTS; i++) begin
      strobe(1'b1, 1'b0, 1'b0);
      wait_bx(2);
    end
    check(accepts_seen == previous + SLOTS && slot_busy == '1, "16 reserved");
    held = slot_event[0];
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous + SLOTS, "no ev_accept for an overflow");
    check(slot_event[0] == held && slot_busy == '1, "overflow leaves the slot to its event");
    check(throttle_oos, "overflow raises out of sync");
    expect_reg(REG_EVENT_NUMBER, 32'd16);

    // the number sequence now has a hole: with slots 1 to 15 free, event 17
    // still finds slot 1 held by event 1 when only slot 0 is released
    release_event(0);
    for (int s = 2; s < SLOTS; s++) release_event(s);
    wait_core(4);
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(accepts_seen == previous + SLOTS, "second overflow with one outstanding");
    check(throttle_oos, "out of sync held until resync");
    reg_read(REG_STATUS, value);
    check(value[4:0] == 5'd1 && value[10], "STATUS after the second overflow");

    release_all();
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(3);
    check(!throttle_oos, "resync clears out of sync");
    set_run(1'b0);
  endtask

  // Release and accept of one slot in the same cycle: the release wins.
  task automatic case_release_bypass();
    int previous;
    $display("case release_bypass");
    start_run();
    previous = accepts_seen;
    for (int i = 0; i < SLOTS; i++) begin
      strobe(1'b1, 1'b0, 1'b0);
      wait_bx(2);
    end
    fork
      strobe(1'b1, 1'b0, 1'b0);
      begin
        do @(negedge clk_core); while (!(dut.sample && dut.accept_pin));
        ev_release   = 1'b1;
        release_slot = '0;
        @(negedge clk_core);
        ev_release = 1'b0;
      end
    join
    wait_bx(3);
    check(accepts_seen == previous + SLOTS + 1 && last_number == 16, "accept takes the slot released in its cycle");
    check(!throttle_oos, "no overflow when the slot is released in the same cycle");
    release_all();
    set_run(1'b0);
  endtask

  // Case 5 of the second review: after a core reset released in any of the
  // three core cycles of a BX, the strobes are still taken in the phase set
  // by BX_PHASE.
  int latency_seen [3][3];

  task automatic case_bx_phase();
    int previous;
    $display("case bx_phase");
    for (int position = 0; position < 3; position++) begin
      if (plant == "bxref" && position == 1) delay_bx_ref = 1'b1;
      core_reset_at(position);
      wait (clearing === 1'b0);
      wait_bx(4);
      for (int phase = 0; phase < 3; phase++) begin
        reg_write(REG_BX_PHASE, 32'(phase), STATUS_OK);
        start_run();
        previous = accepts_seen;
        strobe(1'b1, 1'b0, 1'b0);
        wait_bx(3);
        check(accepts_seen == previous + 1, $sformatf("accept seen, reset at %0d phase %0d", position, phase));
        latency_seen[position][phase] = accept_latency();
        release_all();

        // a strobe one core cycle wide is taken only in its own phase
        for (int window = 0; window < 3; window++) begin
          previous = accepts_seen;
          @(posedge machine_clk);
          #(real'((window == 0) ? 3 : window) * CORE_PERIOD - 3000.0);
          accept = 1'b1;
          #4000;
          accept = 1'b0;
          wait_bx(3);
          check(accepts_seen == previous + ((window == phase) ? 1 : 0),
                $sformatf("one-cycle strobe in cycle %0d, phase %0d, reset at %0d", window, phase, position));
          release_all();
        end
        set_run(1'b0);
      end
    end
    delay_bx_ref = 1'b0;

    for (int phase = 0; phase < 3; phase++) begin
      check(latency_seen[0][phase] == latency_seen[1][phase] &&
            latency_seen[0][phase] == latency_seen[2][phase],
            $sformatf("phase %0d latency %0d %0d %0d for the three reset positions", phase,
                      latency_seen[0][phase], latency_seen[1][phase], latency_seen[2][phase]));
    end
    check(latency_seen[0][1] == 4 && latency_seen[0][2] == 5 && latency_seen[0][0] == 6,
          $sformatf("accept latency 4, 5 and 6 core cycles for phases 1, 2 and 0 (%0d %0d %0d)",
                    latency_seen[0][1], latency_seen[0][2], latency_seen[0][0]));
    reg_write(REG_BX_PHASE, 32'd1, STATUS_OK);
  endtask

  task automatic case_bc0();
    $display("case bc0");
    start_run();
    strobe(1'b0, 1'b1, 1'b0);
    wait_bx(8);
    strobe(1'b1, 1'b0, 1'b0);
    wait_bx(3);
    check(last_bx == 10, $sformatf("accept 10 BX after BC0 has BX %0d", last_bx));
    strobe(1'b1, 1'b1, 1'b0);
    wait_bx(3);
    check(last_bx == 0, "accept in the BC0 BX has BX 0");
    release_all();
    expect_counter(REG_CORE_COUNTERS + 16'd3, 2);
    set_run(1'b0);
  endtask

  task automatic case_tick();
    realtime first, second;
    $display("case us_tick");
    do @(posedge clk_core); while (!us_tick);
    first = $realtime;
    do @(posedge clk_core); while (!us_tick);
    second = $realtime;
    check(int'((second - first) / CORE_PERIOD) == 120, "us_tick every 120 core cycles");
  endtask

  task automatic case_error();
    $display("case error");
    start_run();
    wait_bx(2);
    check(!throttle_error, "no error with every lane locked");
    frame_locked[17] = 1'b0;
    wait_bx(2);
    check(throttle_error, "frame lane unlocked during a run");
    frame_locked[17] = 1'b1;
    wait_bx(2);
    check(!throttle_error, "error clears on relock");

    // second review, V2: a silent lane counts as unlocked for the error
    // line, while FRAME_LOCKED shows the real lock
    frame_silent[5] = 1'b1;
    wait_bx(2);
    check(throttle_error, "silent frame lane raises the error line");
    expect_reg(REG_FRAME_LOCKED, 32'h00FF_FFFF);
    frame_silent[5] = 1'b0;
    wait_bx(2);
    check(!throttle_error, "error clears when the lane speaks again");
    set_run(1'b0);
    reg_write(REG_NEIGHBOR_ABSENT, 32'h04, STATUS_OK);
    start_run();
    neighbor_locked[LINK_E] = 1'b0;
    wait_bx(2);
    check(!throttle_error, "absent east link ignored");
    neighbor_locked[LINK_W] = 1'b0;
    wait_bx(2);
    check(throttle_error, "west link unlocked during a run");
    neighbor_locked = '1;
    set_run(1'b0);
    wait_bx(2);
    reg_write(REG_NEIGHBOR_ABSENT, 32'h00, STATUS_OK);
    expect_counter(REG_CORE_COUNTERS + 16'd7, 3);
  endtask

  task automatic case_counters();
    $display("case counters");
    // Each group at its fastest rate: good frames every 160 cycles, more
    // than one scan of the bank (a real frame takes 1,032), bad frames every
    // 16, exchange and readout pulses every cycle, and the exchange monitor
    // counts every 8 (19 in a scan of the bank).
    for (int i = 0; i < 16000; i++) begin
      @(posedge clk_core);
      #100;
      lane_frame_pulse = (i % 160 == 0) ? 24'h800001 : '0;
      lane_error_pulse = (i % 16 == 7 && i < 1600) ? 24'h000100 : '0;
      exchange_count   = {(i < 800 && i % 8 == 0) ? 5'h1F : 5'h00,
                          (i < 300) ? 16'h0001 : 16'h0000};
      readout_count    = (i < 300 && i % 2 == 0) ? 16'h8000 : '0;
    end
    @(posedge clk_core);
    #100;
    lane_frame_pulse = '0;
    lane_error_pulse = '0;
    exchange_count   = '0;
    readout_count    = '0;
    expect_counter(REG_LANE_FRAMES + 16'd0, 100);
    expect_counter(REG_LANE_FRAMES + 16'd23, 100);
    expect_counter(REG_LANE_ERRORS + 16'd8, 100);
    expect_counter(REG_CORE_COUNTERS + 16'd8, 300);
    expect_counter(REG_CORE_COUNTERS + 16'd39, 150);
    for (int c = 40; c < 45; c++) expect_counter(REG_CORE_COUNTERS + 16'(c), 100);
    expect_reg(REG_CORE_COUNTERS + 16'd45, 32'd0);
    expect_counter(REG_LANE_ERRORS + 16'd23, 0);
    reg_write(REG_GROUP_RESET, 32'h10, STATUS_OK);
    expect_counter(REG_CORE_COUNTERS + 16'd8, 0);
    expect_counter(REG_CORE_COUNTERS + 16'd44, 0);
    expect_counter(REG_LANE_FRAMES + 16'd0, 0);
  endtask

  // Each register of the offset monitor and the configuration agreement is
  // read in the first cycle after the clearing of a core reset of its own,
  // with other values held before the reset.
  task automatic first_cycle_read(input logic [15:0] address, input logic [31:0] expected);
    reg_write(REG_OFFSET_LIMIT, 32'h0000_FF00, STATUS_OK);
    config_status   = 32'hFFFF_FFFF;
    offset_least    = {4{16'h0011}};
    offset_greatest = {4{16'hFF22}};
    offset_late     = 4'hF;
    wait_core(4);
    core_reset_at(0);
    wait (clearing === 1'b0);
    #100;
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    @(posedge clk_core);
    #100;
    reg_req = 1'b0;
    wait (reg_ack === 1'b1);
    check(reg_status == STATUS_OK && reg_rdata == expected,
          $sformatf("0x%04x reads 0x%08x status 0x%02x in the first cycle after a core reset, expected 0x%08x",
                    address, reg_rdata, reg_status, expected));
  endtask

  task automatic case_first_cycle();
    $display("case first_cycle");
    first_cycle_read(REG_OFFSET_LIMIT, 32'(DEFAULT_OFFSET_LIMIT));
    first_cycle_read(REG_CONFIG_STATUS, 32'd0);
    first_cycle_read(REG_OFFSET_STATUS, 32'd0);
    for (int l = 0; l < 4; l++) begin
      first_cycle_read(REG_OFFSET_RANGE + 16'(2 * l), 32'h0000_7FFF);
      first_cycle_read(REG_OFFSET_RANGE + 16'(2 * l + 1), 32'hFFFF_8000);
    end
    check(cfg.offset_limit == DEFAULT_OFFSET_LIMIT && !throttle_warning,
          "offset limit and warning after the last core reset");
  endtask

  // Warning while any late bit is set, run enable set or not. The error
  // line follows the exchange's configuration error also while waiting for
  // resync, where an unlocked lane is not an error. The run state output
  // is low while waiting, in the cycle run enable rises among them.
  task automatic case_monitor();
    logic [31:0] value;
    int warnings, rises, high;
    $display("case monitor");
    reg_read(REG_CORE_COUNTERS + 16'd6, value);
    warnings = int'(value);
    reg_read(REG_CORE_COUNTERS + 16'd7, value);
    rises = int'(value);

    wait_bx(2);
    check(!throttle_warning && !cfg.run_enable && !running, "stopped without warning");
    offset_late[LINK_S] = 1'b1;
    wait_core(3);
    check(throttle_warning, "late offset block raises the warning line");
    expect_reg(REG_OFFSET_STATUS, 32'h0000_0004);
    offset_late = 4'b1000;
    wait_core(3);
    check(throttle_warning, "warning held while another lane is late");
    offset_late = '0;
    wait_core(3);
    check(!throttle_warning, "warning clears with the last late bit");
    expect_counter(REG_CORE_COUNTERS + 16'd6, warnings + 1);

    set_run(1'b1);
    wait_bx(2);
    check(!running && !throttle_error, "waiting: not running, no error");
    neighbor_locked[LINK_E] = 1'b0;
    wait_bx(2);
    check(!throttle_error, "unlocked lane ignored while waiting");
    config_error = 1'b1;
    wait_core(3);
    check(throttle_error, "configuration error raises the error line while waiting");
    config_error = 1'b0;
    wait_core(3);
    check(!throttle_error, "error clears with the configuration error");
    neighbor_locked = '1;

    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(2);
    check(running && !throttle_error, "running after resync, no error");
    config_error = 1'b1;
    wait_core(3);
    check(throttle_error, "configuration error raises the error line while running");
    config_error = 1'b0;
    wait_core(3);
    check(!throttle_error, "error clears while running");
    expect_counter(REG_CORE_COUNTERS + 16'd7, rises + 2);

    // stopped after a run, then run enable set again
    set_run(1'b0);
    check(!running, "not running with run enable clear");
    high = 0;
    fork
      set_run(1'b1);
      repeat (12) begin
        @(posedge clk_core);
        if (running) high++;
      end
    join
    check(high == 0, $sformatf("not running while run enable rises (%0d cycles)", high));
    strobe(1'b0, 1'b0, 1'b1);
    wait_bx(2);
    check(running, "running after the next resync");
    set_run(1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    hide_silent = plant == "silent";
    hide_late   = plant == "late";
    wait (pll_locked == 2'b11);
    wait (rst_clocking === 1'b1);
    wait (rst_clocking === 1'b0);
    wait_bx(4);
    check(clearing === 1'b1, "clearing after reset");

    // XOR reduction is unknown when any bit is
    if (plant == "xout") force throttle_error = 1'bx;
    #1;
    check((^{throttle_warning, throttle_busy, throttle_oos, throttle_error, ev_accept,
              resync_clear, us_tick, reg_ack, slot_busy, slot_event, cfg,
              group_reset_request, threshold_write, clearing, running,
              monitor_clear}) !== 1'bx,
          "no unknown output after reset");
    release throttle_error;
    wait (clearing === 1'b0);

    case_registers();
    case_threshold_table();
    case_refused();
    case_in_flight();
    case_resync_start();
    case_reset_resync();
    case_resync_bx();
    set_run(1'b0);
    // busy at 13 is the late-busy counterexample of the slot model
    case_throttle_burst((plant == "busy13") ? 13 : 12, 1'b0);
    case_throttle_burst(13, 1'b1);
    case_overflow();
    case_release_bypass();
    case_bx_phase();
    case_first_cycle();
    case_bc0();
    case_tick();
    case_error();
    case_monitor();
    case_counters();

    if (errors == 0) $display("PASS tb_core_ctrl: %0d checks", checks);
    else             $display("FAIL tb_core_ctrl: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_core_ctrl: timeout");
    $finish;
  end

endmodule
