// ============================================================================
// tb_link_window.sv : 240 Mb/s lane scan and records through a tap window
// ============================================================================

`timescale 1ps/1ps

module tb_link_window;

  import srp_pkg::*;

  localparam int LINKS  = 2;
  localparam int POINTS = 16;
  localparam int STEP   = 8;
  localparam int TAPS   = LINK_SCAN_TAPS;
  localparam int K      = 4;

  int errors = 0;
  int seed = 1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Clock and sender
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4167 clk = ~clk;

  wire tx_pin;

  link_tx_x1 u_tx (
    .clk (clk), .rst (rst), .word (WORD_IDLE), .kflag (KFLAG_IDLE), .word_ready (), .pin (tx_pin)
  );

  // ==========================================================================
  // Window of good taps per lane
  // ==========================================================================
  // Outside the window every bit that reaches the lane's delay cell from the
  // cable is replaced by a random one, drawn once a bit time.
  int window_ranges [LINKS];
  int window_first  [LINKS][2];
  int window_last   [LINKS][2];

  function automatic bit in_window(input int l, input int tap);
    for (int r = 0; r < window_ranges[l]; r++)
      if (tap >= window_first[l][r] && tap <= window_last[l][r]) return 1'b1;
    return window_ranges[l] == 0;
  endfunction

  int         dut_tap [LINKS];
  logic       random_bit [LINKS];
  logic [LINKS-1:0] cable_move = '0;
  wire  [LINKS-1:0] cable_mid, cable_out, line_pin;

  always @(posedge clk or negedge clk)
    for (int l = 0; l < LINKS; l++) random_bit[l] <= 1'($urandom);

  // ==========================================================================
  // Lanes under test
  // ==========================================================================
  logic [LINKS-1:0]        scan_request = '0;
  logic [4:0]              scan_k = 5'(K);
  wire  [LINKS-1:0]        locked, scan_result_valid, record_valid;
  wire  [LINKS-1:0]        char_code_error, char_disparity_error;
  wire  [6:0]              scan_result_tap [LINKS];
  wire  [15:0]             scan_result_count [LINKS];
  train_record_t           record [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    // cable of up to 254 taps, two cells
    DELAYF u_cable_0 (
      .A (tx_pin), .LOADN (1'b1), .MOVE (cable_move[l]), .DIRECTION (1'b0),
      .Z (cable_mid[l]), .CFLAG ()
    );
    DELAYF u_cable_1 (
      .A (cable_mid[l]), .LOADN (1'b1), .MOVE (cable_move[l] && u_cable_0.tap == 127),
      .DIRECTION (1'b0), .Z (cable_out[l]), .CFLAG ()
    );

    assign line_pin[l] = in_window(l, dut_tap[l]) ? cable_out[l] : random_bit[l];

    link_rx_x1 #(.DWELL_CHARS (16)) u_rx (
      .clk                  (clk),
      .rst                  (rst),
      .pin                  (line_pin[l]),
      .word_valid           (),
      .word                 (),
      .kflag                (),
      .code_error           (),
      .word_idle            (),
      .word_sof             (),
      .word_eof             (),
      .locked               (locked[l]),
      .scan_request         (scan_request[l]),
      .scan_k               (scan_k),
      .scan_result_valid    (scan_result_valid[l]),
      .scan_result_tap      (scan_result_tap[l]),
      .scan_result_count    (scan_result_count[l]),
      .record_valid         (record_valid[l]),
      .record               (record[l]),
      .char_code_error      (char_code_error[l]),
      .char_disparity_error (char_disparity_error[l])
    );

    assign dut_tap[l] = u_rx.u_delay.tap;
  end

  // ==========================================================================
  // Records, results and error pulses
  // ==========================================================================
  int            records_seen [LINKS];
  train_record_t last_record [LINKS];
  int            results [LINKS];
  logic [6:0]    result_tap [LINKS][256];
  logic [15:0]   result_count [LINKS][256];
  int            error_pulses [LINKS];

  always @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (record_valid[l]) begin
        records_seen[l]++;
        last_record[l] = record[l];
      end
      if (scan_result_valid[l]) begin
        check(scan_request[l], $sformatf("lane %0d result outside a scan", l));
        if (results[l] < 256) begin
          result_tap[l][results[l]]   = scan_result_tap[l];
          result_count[l][results[l]] = scan_result_count[l];
        end
        results[l]++;
      end
      if (char_code_error[l] || char_disparity_error[l]) error_pulses[l]++;
    end
  end

  function automatic train_record_t predicted_record(input int l);
    train_record_t r;
    int best_first = 0, best_length = 0, run_first = 0, run_length = 0;
    for (int p = 0; p < POINTS; p++) begin
      if (in_window(l, STEP * p)) begin
        if (run_length == 0) run_first = p;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_first  = run_first;
        end
      end else begin
        run_length = 0;
      end
    end
    r = '0;
    if (best_length > 0) begin
      r.found = 1'b1;
      r.first = 5'(best_first);
      r.last  = 5'(best_first + best_length - 1);
      r.tap   = 7'((best_first + best_first + best_length - 1) * STEP / 2);
    end
    return r;
  endfunction

  int records_before [LINKS];

  task automatic check_record(input string what, input int l, input int trainings);
    train_record_t r, p;
    repeat (20) @(posedge clk);
    r = last_record[l];
    p = predicted_record(l);
    check(records_seen[l] - records_before[l] == trainings,
          $sformatf("%s: lane %0d gave %0d records, expected %0d", what, l,
                    records_seen[l] - records_before[l], trainings));
    check(record[l] == r, $sformatf("%s: lane %0d record not held", what, l));
    check(r == p, $sformatf("%s: lane %0d record found %b points %0d to %0d tap %0d, expected %b %0d to %0d tap %0d",
                            what, l, r.found, r.first, r.last, r.tap, p.found, p.first, p.last, p.tap));
    check(dut_tap[l] == int'(r.tap),
          $sformatf("%s: lane %0d at tap %0d, record tap %0d", what, l, dut_tap[l], r.tap));
    $display("%s: lane %0d record points %0d to %0d tap %0d", what, l, r.first, r.last, r.tap);
    records_before[l] = records_seen[l];
  endtask

  localparam int LOCK_LIMIT = 3600;

  task automatic wait_locked(input string what, input logic [LINKS-1:0] lanes);
    int waited = 0;
    while ((locked & lanes) != lanes && waited < LOCK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check((locked & lanes) == lanes, $sformatf("%s: lanes locked %b within %0d cycles", what,
                                               locked, LOCK_LIMIT));
    $display("%s: locked after %0d cycles", what, waited);
  endtask

  // every result to the tap: 0 inside the window, 1 to 2^k or 0xFFFF outside
  task automatic check_results(input string what, input int l);
    int bad = 0;
    check(results[l] == TAPS, $sformatf("%s: %0d results, expected %0d", what, results[l], TAPS));
    for (int n = 0; n < results[l] && n < TAPS; n++) begin
      bit ok;
      if (in_window(l, n))
        ok = result_tap[l][n] == 7'(n) && result_count[l][n] == 16'd0;
      else
        ok = result_tap[l][n] == 7'(n) && result_count[l][n] != 16'd0 &&
             (result_count[l][n] <= 16'(1 << K) || result_count[l][n] == 16'hFFFF);
      if (!ok && bad < 8)
        check(1'b0, $sformatf("%s: result %0d tap %0d count %h, window %s", what, n,
                              result_tap[l][n], result_count[l][n], in_window(l, n) ? "in" : "out"));
      if (!ok) bad++;
    end
    check(bad == 0, $sformatf("%s: %0d results wrong", what, bad));
  endtask

  // A whole scan of lane l. The lane must leave lock within 0.1 us, stay out
  // of it and give no error pulse until its request falls, and the other
  // lane must keep its lock and tap.
  localparam int SCAN_LIMIT = 120 * 1000;

  task automatic scan(input int l, input string what);
    int waited = 0, other_tap;
    bit relocked = 1'b0, other_lost = 1'b0;
    other_tap    = dut_tap[1 - l];
    results[l]   = 0;
    error_pulses[l] = 0;
    records_before[l] = records_seen[l];
    @(posedge clk) scan_request[l] <= 1'b1;
    while (locked[l] && waited < 12) begin
      @(posedge clk);
      waited++;
    end
    check(!locked[l], $sformatf("%s: unlocked within 12 cycles of the request", what));
    waited = 0;
    while (results[l] < TAPS && waited < SCAN_LIMIT) begin
      @(posedge clk);
      waited++;
      if (locked[l]) relocked = 1'b1;
      if (!locked[1 - l] || dut_tap[1 - l] != other_tap) other_lost = 1'b1;
    end
    repeat (50) @(posedge clk);
    if (locked[l]) relocked = 1'b1;
    $display("%s: %0d results in %0d cycles, %0d us", what, results[l], waited, waited / 120);
    check(!relocked, $sformatf("%s: lane locked during its scan", what));
    check(!other_lost, $sformatf("%s: lane %0d lost lock or moved its tap", what, 1 - l));
    check(error_pulses[l] == 0, $sformatf("%s: %0d error pulses while unlocked", what,
                                          error_pulses[l]));
    check(records_seen[l] == records_before[l], $sformatf("%s: record during the scan", what));
    check_results(what, l);
    scan_request[l] <= 1'b0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The data edge of the cell models falls near tap (EDGE - cable) modulo
  // 167, with 6 bad taps either side. Lane 0 has its edge off the delay line,
  // lane 1 near tap 60, between the two ranges of its window.
  localparam int EDGE = 0;

  int cable_taps [LINKS];

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int l = 0; l < LINKS; l++) begin
      records_seen[l] = 0;
      records_before[l] = 0;
      results[l] = 0;
      error_pulses[l] = 0;
      last_record[l] = '0;
    end
    window_ranges[0] = 1;
    window_first[0][0] = 16;
    window_last[0][0]  = 100;
    window_ranges[1] = 2;
    window_first[1][0] = 0;
    window_last[1][0]  = 30;
    window_first[1][1] = 88;
    window_last[1][1]  = 127;
    cable_taps[0] = (EDGE + 167 - 148) % 167;
    cable_taps[1] = (EDGE + 167 - 60) % 167;
    void'($value$plusargs("cable0=%d", cable_taps[0]));
    void'($value$plusargs("cable1=%d", cable_taps[1]));
    if ($test$plusargs("nowindow")) begin
      window_ranges[0] = 0;
      window_ranges[1] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      repeat (cable_taps[l]) begin
        #1000 cable_move[l] = 1'b1;
        #1000 cable_move[l] = 1'b0;
      end
    end
    $display("cable taps %0d %0d", cable_taps[0], cable_taps[1]);

    repeat (10) @(posedge clk);
    rst = 1'b0;
    wait_locked("start", '1);
    check_record("start", 0, 1);
    check_record("start", 1, 1);
    error_pulses[0] = 0;
    error_pulses[1] = 0;
    repeat (2000) @(posedge clk);
    check(error_pulses[0] == 0 && error_pulses[1] == 0, "no error pulses on clean lanes");

    // lane 0 is trained again in a new window after its scan
    scan(0, "scan of lane 0");
    window_first[0][0] = 40;
    window_last[0][0]  = 127;
    wait_locked("after the scan of lane 0", 2'b01);
    check_record("after the scan of lane 0", 0, 1);

    scan(1, "scan of lane 1");
    wait_locked("after the scan of lane 1", 2'b10);
    check_record("after the scan of lane 1", 1, 1);
    check_record("after the scan of lane 1", 0, 0);

    if (errors == 0) begin
      $display("PASS tb_link_window");
      $finish;
    end else begin
      $fatal(1, "tb_link_window: %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "tb_link_window: timeout");
  end

endmodule
