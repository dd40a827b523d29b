// ============================================================================
// tb_lane_scan.sv : lane group long scan, records and error counts
// ============================================================================

`timescale 1ps/1ps

module tb_lane_scan;

  import srp_pkg::*;

  localparam int LANES  = GROUP_LANES;
  localparam int GROUP  = 1;
  localparam int POINTS = 24;
  localparam int STEP   = 4;
  localparam int TAPS   = FRAME_SCAN_TAPS;
  localparam int K      = 4;

  int    errors = 0;
  int    seed = 1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic fwd_clk = 1'b0;
  logic fwd_enable = 1'b1;

  always #4167 clk_core = ~clk_core;

  always begin
    #1666;
    if (fwd_enable) fwd_clk = ~fwd_clk;
  end

  // ==========================================================================
  // 8b/10b table for the sources
  // ==========================================================================
  logic [7:0] enc_data;
  logic       enc_k, enc_rd_in;
  wire  [9:0] enc_code;
  wire        enc_rd_out;
  logic [9:0] code_table [2][512];
  logic       rd_table   [2][512];

  link_code_8b10b u_table (
    .data (enc_data), .k (enc_k), .disparity_in (enc_rd_in),
    .code (enc_code), .disparity_out (enc_rd_out)
  );

  task automatic build_table();
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 512; c++) begin
        enc_data  = c[7:0];
        enc_k     = c[8];
        enc_rd_in = rd[0];
        #1;
        code_table[rd][c] = enc_code;
        rd_table[rd][c]   = enc_rd_out;
      end
    end
  endtask

  // Error characters. The disparity error is D0.1 in the form of the other
  // running disparity, which ends at the present one. The code error, the 6b
  // block of D7 with the 4b block of D7.3 of the other running disparity, is
  // valid at neither. The running disparity after either follows the
  // sub-block rule of 8b/10b, by which 111000 and 1100 end negative and
  // 000111 and 0011 positive.
  localparam logic [8:0] CHAR_D0_1 = 9'h020;
  localparam logic [8:0] CHAR_D7_3 = 9'h067;

  function automatic logic [9:0] error_char(input logic [1:0] kind, input logic rd);
    if (kind == 2'd2) return code_table[!rd][CHAR_D0_1];
    return {code_table[rd][CHAR_D7_3][9:4], code_table[!rd][CHAR_D7_3][3:0]};
  endfunction

  function automatic logic block_disparity(input int ones, input int width, input logic special_up,
                                           input logic special_down, input logic rd);
    if (2 * ones > width || special_up) return 1'b1;
    if (2 * ones < width || special_down) return 1'b0;
    return rd;
  endfunction

  function automatic logic disparity_after(input logic [9:0] code, input logic rd);
    logic middle;
    middle = block_disparity($countones(code[9:4]), 6, code[9:4] == 6'b000111,
                             code[9:4] == 6'b111000, rd);
    return block_disparity($countones(code[3:0]), 4, code[3:0] == 4'b0011,
                           code[3:0] == 4'b1100, middle);
  endfunction

  // ==========================================================================
  // Serial sources with a delay cell window
  // ==========================================================================
  // A queued word is {low kind, high kind, kflag, word}. A kind of 1 sends a
  // code error character in place of that character and 2 a disparity error.
  localparam int RING = 4096;

  logic [21:0] word_ring [LANES][RING];
  int          word_head [LANES];
  int          word_tail [LANES];

  function automatic int words_queued(input int l);
    return word_tail[l] - word_head[l];
  endfunction

  task automatic queue_word(input int l, input logic [21:0] value);
    word_ring[l][word_tail[l] % RING] = value;
    word_tail[l]++;
  endtask

  // Window of good taps per lane, up to two ranges. Outside it every bit
  // that reaches the lane's delay cell is replaced by a random one.
  int window_ranges [LANES];
  int window_first  [LANES][2];
  int window_last   [LANES][2];

  function automatic bit in_window(input int l, input int tap);
    for (int r = 0; r < window_ranges[l]; r++)
      if (tap >= window_first[l][r] && tap <= window_last[l][r]) return 1'b1;
    return window_ranges[l] == 0;
  endfunction

  int dut_tap [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_tap
    assign dut_tap[l] = u_dut.g_lane[l].u_lane.u_delay.tap;
  end

  logic [LANES-1:0] source_out = '0;
  logic [19:0] shifter [LANES];
  int          bits_left [LANES];
  logic        disparity [LANES];

  always @(posedge fwd_clk or negedge fwd_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (bits_left[l] == 0) begin
        logic [21:0] next;
        logic [9:0]  high, low;
        logic        mid;
        if (words_queued(l) > 0) begin
          next = word_ring[l][word_head[l] % RING];
          word_head[l]++;
        end else begin
          next = {4'b0, KFLAG_IDLE, WORD_IDLE};
        end
        if (next[19:18] != 2'd0) begin
          high = error_char(next[19:18], disparity[l]);
          mid  = disparity_after(high, disparity[l]);
        end else begin
          high = code_table[disparity[l]][{next[17], next[15:8]}];
          mid  = rd_table[disparity[l]][{next[17], next[15:8]}];
        end
        if (next[21:20] != 2'd0) begin
          low          = error_char(next[21:20], mid);
          disparity[l] = disparity_after(low, mid);
        end else begin
          low          = code_table[mid][{next[16], next[7:0]}];
          disparity[l] = rd_table[mid][{next[16], next[7:0]}];
        end
        shifter[l]   = {high, low};
        bits_left[l] = 20;
      end
      source_out[l] = in_window(l, dut_tap[l]) ? shifter[l][19] : 1'($urandom);
      shifter[l]    = {shifter[l][18:0], 1'b0};
      bits_left[l]--;
    end
  end

  // cable skew per lane
  logic [LANES-1:0] cable_move = '0;
  wire  [LANES-1:0] lane_pins;
  int               skew_taps [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_cable
    DELAYF u_cable (
      .A (source_out[l]), .LOADN (1'b1), .MOVE (cable_move[l]), .DIRECTION (1'b0),
      .Z (lane_pins[l]), .CFLAG ()
    );
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                                   reset_request = 1'b0;
  wire  [LANES-1:0]                       frm_valid;
  wire  [LANES-1:0][17:0]                 frm_entry;
  logic [LANES-1:0]                       frm_ready = '0;
  wire  [LANES-1:0]                       lane_locked;
  wire                                    clock_running;
  wire  [LANES-1:0]                       good_pulse, bad_pulse;
  wire                                    group_in_reset;
  logic                                   scan_request = 1'b0;
  logic [2:0]                             scan_lane = '0;
  logic [4:0]                             scan_k = '0;
  wire                                    scan_result_valid;
  wire  [6:0]                             scan_result_tap;
  wire  [15:0]                            scan_result_count;
  wire  [LANES-1:0]                       record_valid;
  train_record_t [LANES-1:0]              record;
  wire  [LANES-1:0][7:0]                  code_count, disparity_count;

  lane_group #(
    .GROUP       (GROUP),
    .DWELL_CHARS (16)
  ) u_dut (
    .fwd_clk           (fwd_clk),
    .lane              (lane_pins),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .reset_request     (reset_request),
    .frm_valid         (frm_valid),
    .frm_entry         (frm_entry),
    .frm_ready         (frm_ready),
    .lane_locked       (lane_locked),
    .clock_running     (clock_running),
    .frame_good_pulse  (good_pulse),
    .frame_bad_pulse   (bad_pulse),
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

  // ==========================================================================
  // Frames and expected lane FIFO entries
  // ==========================================================================
  logic [17:0] expect_ring [LANES][RING];
  int          expect_head [LANES];
  int          expect_tail [LANES];
  int          good_expected [LANES];
  int          good_seen [LANES];
  int          bad_seen [LANES];
  logic [15:0] event_number = 16'h0100;

  function automatic int expected_left(input int l);
    return expect_tail[l] - expect_head[l];
  endfunction

  function automatic logic [31:0] frame_crc(input logic [15:0] words [$]);
    logic [31:0] crc = '1;
    foreach (words[w]) begin
      for (int b = 1; b >= 0; b--) begin
        for (int i = 0; i < 8; i++) begin
          logic feedback;
          feedback = crc[0] ^ words[w][8*b + i];
          crc = (crc >> 1) ^ (feedback ? 32'hEDB88320 : 32'h0);
        end
      end
    end
    return ~crc;
  endfunction

  task automatic send_frame(input int l);
    logic [15:0] payload [$];
    logic [31:0] crc;
    payload = {};
    payload.push_back({MSG_FRAME, 7'b0, 5'(GROUP * LANES + l)});
    payload.push_back(event_number);
    payload.push_back({4'b0, 12'(event_number * 3)});
    payload.push_back(16'($urandom));
    for (int s = 0; s < FRAME_SAMPLE_WORDS; s++)
      payload.push_back({2'b00, 2'($urandom_range(2, 0)), 12'($urandom)});
    event_number++;
    crc = frame_crc(payload);
    queue_word(l, {4'b0, KFLAG_SOF, WORD_SOF});
    for (int w = 0; w < FRAME_WORDS; w++) queue_word(l, {6'b0, payload[w]});
    queue_word(l, {6'b0, crc[31:16]});
    queue_word(l, {6'b0, crc[15:0]});
    queue_word(l, {4'b0, KFLAG_EOF, WORD_EOF});
    repeat (4) queue_word(l, {4'b0, KFLAG_IDLE, WORD_IDLE});
    for (int w = 0; w < FRAME_WORDS; w++) begin
      expect_ring[l][expect_tail[l] % RING] =
        {(w == 0) ? ENTRY_FIRST : (w == FRAME_WORDS - 1) ? ENTRY_LAST : ENTRY_BODY, payload[w]};
      expect_tail[l]++;
    end
    good_expected[l]++;
  endtask

  bit flushing = 1'b0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (frm_valid[l] && frm_ready[l] && !flushing) begin
        if (expected_left(l) == 0) begin
          check(1'b0, $sformatf("lane %0d entry %h not expected", l, frm_entry[l]));
        end else begin
          check(frm_entry[l] == expect_ring[l][expect_head[l] % RING],
                $sformatf("lane %0d entry %h, expected %h", l, frm_entry[l],
                          expect_ring[l][expect_head[l] % RING]));
          expect_head[l]++;
        end
      end
      if (good_pulse[l]) good_seen[l]++;
      if (bad_pulse[l])  bad_seen[l]++;
    end
    for (int l = 0; l < LANES; l++) frm_ready[l] <= ($urandom_range(9, 0) < 7);
  end

  task automatic flush_expected();
    flushing = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      expect_head[l]   = expect_tail[l];
      word_head[l]     = word_tail[l];
      good_expected[l] = 0;
      good_seen[l]     = 0;
      bad_seen[l]      = 0;
    end
  endtask

  task automatic wait_drained(input string what);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < 200000) begin
      @(posedge clk_core);
      waited++;
      busy = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (words_queued(l) > 0 || expected_left(l) > 0) busy = 1'b1;
    end
    repeat (200) @(posedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      check(expected_left(l) == 0,
            $sformatf("%s: lane %0d, %0d entries never arrived", what, l, expected_left(l)));
      check(good_seen[l] == good_expected[l] && bad_seen[l] == 0,
            $sformatf("%s: lane %0d counted %0d good %0d bad frames, expected %0d good", what, l,
                      good_seen[l], bad_seen[l], good_expected[l]));
      good_seen[l] = 0;
      bad_seen[l] = 0;
      good_expected[l] = 0;
    end
  endtask

  // ==========================================================================
  // Lock and tap watch
  // ==========================================================================
  localparam int LOCK_LIMIT    = 3600;     // core cycles
  localparam int RETRAIN_LIMIT = 7200;

  task automatic wait_locked(input string what, input logic [LANES-1:0] lanes = '1,
                             input int limit = LOCK_LIMIT);
    int waited = 0;
    while ((lane_locked & lanes) != lanes && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check((lane_locked & lanes) == lanes, $sformatf("%s: lanes locked %b within %0d core cycles",
                                                    what, lane_locked, limit));
    $display("%s: locked after %0d core cycles", what, waited);
  endtask

  // Lanes in hold_lock must keep lock and their delay tap.
  logic [LANES-1:0] hold_lock = '0;
  logic [LANES-1:0] drop_seen = '0;
  int               held_tap [LANES];

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (!hold_lock[l]) begin
        drop_seen[l] = 1'b0;
        held_tap[l]  = dut_tap[l];
      end else if ((!lane_locked[l] || dut_tap[l] != held_tap[l]) && !drop_seen[l]) begin
        drop_seen[l] = 1'b1;
        check(1'b0, $sformatf("lane %0d lost lock or moved its tap (locked %b, tap %0d to %0d)",
                              l, lane_locked[l], held_tap[l], dut_tap[l]));
      end
    end
  end

  // ==========================================================================
  // Training records
  // ==========================================================================
  int            records_seen [LANES];
  train_record_t last_record [LANES];

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (record_valid[l]) begin
        records_seen[l]++;
        last_record[l] = record[l];
      end
    end
  end

  // longest run of points in the window, the earliest of equal ones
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

  // Each lane in lanes must have one new record since records_before, a
  // windowed lane the predicted one. Every lane must sit at its record's tap.
  int records_before [LANES];

  task automatic mark_records();
    for (int l = 0; l < LANES; l++) records_before[l] = records_seen[l];
  endtask

  task automatic check_records(input string what, input logic [LANES-1:0] lanes);
    repeat (20) @(posedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      train_record_t r;
      r = last_record[l];
      check(records_seen[l] - records_before[l] == int'(lanes[l]),
            $sformatf("%s: lane %0d gave %0d records, expected %0d", what, l,
                      records_seen[l] - records_before[l], lanes[l]));
      check(record[l] == r, $sformatf("%s: lane %0d record not held", what, l));
      if (!lanes[l]) continue;
      if (window_ranges[l] > 0) begin
        train_record_t p;
        p = predicted_record(l);
        check(r == p, $sformatf("%s: lane %0d record found %b points %0d to %0d tap %0d, expected %b %0d to %0d tap %0d",
                                what, l, r.found, r.first, r.last, r.tap, p.found, p.first, p.last, p.tap));
      end
      check(r.found && r.last >= r.first && 32'(r.tap) == (32'(r.first) + 32'(r.last)) * STEP / 2,
            $sformatf("%s: lane %0d record found %b points %0d to %0d tap %0d", what, l, r.found,
                      r.first, r.last, r.tap));
      check(dut_tap[l] == int'(r.tap),
            $sformatf("%s: lane %0d at tap %0d, record tap %0d", what, l, dut_tap[l], r.tap));
    end
    $display("%s: records lane 2 points %0d to %0d tap %0d, lane 5 points %0d to %0d tap %0d",
             what, last_record[2].first, last_record[2].last, last_record[2].tap,
             last_record[5].first, last_record[5].last, last_record[5].tap);
  endtask

  // ==========================================================================
  // Counter scan model
  // ==========================================================================
  // Each count is taken once in 151 core cycles, at the cycle of its counter
  // index, and the difference from the last value taken is added.
  localparam int SCAN_CYCLES = 151;

  int          scan_phase = 0;
  logic [7:0]  code_taken [LANES];
  logic [7:0]  disparity_taken [LANES];
  int          code_total [LANES];
  int          disparity_total [LANES];
  int          code_expected [LANES];
  int          disparity_expected [LANES];
  bit          reset_zero_bad = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int l = 0; l < LANES; l++) begin
        if (group_in_reset) begin
          if ((code_count[l] != '0 || disparity_count[l] != '0) && !reset_zero_bad) begin
            reset_zero_bad = 1'b1;
            check(1'b0, $sformatf("lane %0d error counts %0d %0d during the group reset", l,
                                  code_count[l], disparity_count[l]));
          end
          code_taken[l]      = '0;
          disparity_taken[l] = '0;
        end else begin
          if (scan_phase == 93 + l) begin
            code_total[l] += int'(8'(code_count[l] - code_taken[l]));
            code_taken[l] = code_count[l];
          end
          if (scan_phase == 122 + l) begin
            disparity_total[l] += int'(8'(disparity_count[l] - disparity_taken[l]));
            disparity_taken[l] = disparity_count[l];
          end
        end
      end
    end
    scan_phase = (scan_phase + 1) % SCAN_CYCLES;
  end

  task automatic check_error_counts(input string what);
    repeat (2 * SCAN_CYCLES + 20) @(posedge clk_core);
    for (int l = 0; l < LANES; l++)
      check(code_total[l] == code_expected[l] && disparity_total[l] == disparity_expected[l],
            $sformatf("%s: lane %0d counted %0d code and %0d disparity errors, expected %0d and %0d",
                      what, l, code_total[l], disparity_total[l], code_expected[l],
                      disparity_expected[l]));
    $display("%s: lane 0 %0d code %0d disparity errors, lane 3 %0d and %0d", what,
             code_total[0], disparity_total[0], code_total[3], disparity_total[3]);
  endtask

  // three error characters in a row at a random character, kinds random
  task automatic queue_burst(input int l);
    logic [1:0] kind [3];
    for (int i = 0; i < 3; i++) begin
      kind[i] = 2'($urandom_range(2, 1));
      if (kind[i] == 2'd1) code_expected[l]++;
      else                 disparity_expected[l]++;
    end
    if ($urandom_range(1, 0) == 1) begin
      queue_word(l, {kind[1], kind[0], KFLAG_IDLE, WORD_IDLE});
      queue_word(l, {2'd0, kind[2], KFLAG_IDLE, WORD_IDLE});
    end else begin
      queue_word(l, {kind[0], 2'd0, KFLAG_IDLE, WORD_IDLE});
      queue_word(l, {kind[2], kind[1], KFLAG_IDLE, WORD_IDLE});
    end
  endtask

  // ==========================================================================
  // Scan results
  // ==========================================================================
  int          results = 0;
  logic [6:0]  result_tap [256];
  logic [15:0] result_count [256];
  bit          results_open = 1'b0;

  always @(posedge clk_core) begin
    if (scan_result_valid) begin
      check(results_open && results < 256,
            $sformatf("scan result tap %0d outside a scan", scan_result_tap));
      if (results < 256) begin
        result_tap[results]   = scan_result_tap;
        result_count[results] = scan_result_count;
      end
      results++;
    end
  end

  // every result to the tap against the window: 0 inside, 1 to 2^k or
  // 0xFFFF outside
  task automatic check_results(input string what, input int l, input int expected);
    int bad = 0;
    check(results == expected, $sformatf("%s: %0d results, expected %0d", what, results, expected));
    for (int n = 0; n < results && n < expected; n++) begin
      bit ok;
      if (in_window(l, n))
        ok = result_tap[n] == 7'(n) && result_count[n] == 16'd0;
      else
        ok = result_tap[n] == 7'(n) && result_count[n] != 16'd0 &&
             (result_count[n] <= 16'(1 << K) || result_count[n] == 16'hFFFF);
      if (!ok && bad < 8)
        check(1'b0, $sformatf("%s: result %0d tap %0d count %h, window %s", what, n,
                              result_tap[n], result_count[n], in_window(l, n) ? "in" : "out"));
      if (!ok) bad++;
    end
    check(bad == 0, $sformatf("%s: %0d results wrong", what, bad));
  endtask

  // A scan of lane l at k = K. With cut_at 0 it runs to its last tap, and
  // otherwise the result of tap cut_at is awaited and the caller cuts it.
  task automatic start_scan(input int l);
    results      = 0;
    results_open = 1'b1;
    @(posedge clk_core);
    scan_lane    <= 3'(l);
    scan_k       <= 5'(K);
    @(posedge clk_core);
    scan_request <= 1'b1;
  endtask

  task automatic wait_result(input int tap, input int limit);
    int waited = 0;
    while (results <= tap && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(results > tap, $sformatf("result of tap %0d within %0d core cycles", tap, limit));
  endtask

  // the scanned lane must leave lock within 0.1 us and stay out of it
  task automatic watch_unlock(input int l);
    int waited = 0;
    while (lane_locked[l] && waited < 12) begin
      @(posedge clk_core);
      waited++;
    end
    check(!lane_locked[l], $sformatf("lane %0d unlocked within 12 core cycles of the request", l));
    fork
      begin
        while (scan_request) begin
          @(posedge clk_core);
          if (lane_locked[l] && scan_request) begin
            check(1'b0, $sformatf("lane %0d locked during its scan", l));
            break;
          end
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam int SCAN_LIMIT = 120 * 400;    // core cycles for one whole scan

  logic [LANES-1:0] others;

  task automatic full_scan(input int l, input string what, input bit whole = 1'b1);
    others = ~(LANES'(1) << l);
    hold_lock = others;
    for (int n = 0; n < 3; n++)
      for (int o = 0; o < LANES; o++) if (o != l) send_frame(o);
    mark_records();
    start_scan(l);
    watch_unlock(l);
    if (whole) begin
      wait_result(TAPS - 1, SCAN_LIMIT);
      $display("%s: %0d results at %0t", what, results, $time);
    end
  endtask

  task automatic end_scan(input int l, input string what);
    repeat (50) @(posedge clk_core);
    check(!lane_locked[l], $sformatf("%s: lane %0d stays unlocked after its last tap", what, l));
    scan_request <= 1'b0;
    repeat (2) @(posedge clk_core);
    results_open = 1'b0;
    wait_locked({what, ", lane trained again"}, LANES'(1) << l, RETRAIN_LIMIT);
    check_records(what, LANES'(1) << l);
    wait_drained(what);
    hold_lock = '1;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      bits_left[l] = 0;
      disparity[l] = 1'b0;
      shifter[l] = '0;
      word_head[l] = 0;
      word_tail[l] = 0;
      expect_head[l] = 0;
      expect_tail[l] = 0;
      good_expected[l] = 0;
      good_seen[l] = 0;
      bad_seen[l] = 0;
      records_seen[l] = 0;
      last_record[l] = '0;
      code_taken[l] = '0;
      disparity_taken[l] = '0;
      code_total[l] = 0;
      disparity_total[l] = 0;
      code_expected[l] = 0;
      disparity_expected[l] = 0;
      window_ranges[l] = 0;
    end
    build_table();
    check(code_table[0][CHAR_D7_3] == 10'b111000_1100 && code_table[1][CHAR_D7_3] == 10'b000111_0011,
          "D7.3 in the source table, bit a first");
    check(rd_table[0][CHAR_D0_1] == 1'b1 && rd_table[1][CHAR_D0_1] == 1'b0,
          "D0.1 changes the running disparity");
    for (int rd = 0; rd < 2; rd++)
      for (int c = 0; c < 512; c++)
        if (c < 256 || c[4:0] == 5'd28 || c[7:5] == 3'd7)
          check(disparity_after(code_table[rd][c], rd[0]) == rd_table[rd][c],
                $sformatf("sub-block disparity rule on character %h", c));

    // Lane 2 has one range of taps and lane 5 two equal ranges. Their cables
    // put the data edges of the cell model near taps 17 and 83, outside the
    // windows.
    window_ranges[2] = 1;
    window_first[2][0] = 30;
    window_last[2][0]  = 70;
    window_ranges[5] = 2;
    window_first[5][0] = 28;
    window_last[5][0]  = 42;
    window_first[5][1] = 56;
    window_last[5][1]  = 70;
    for (int l = 0; l < LANES; l++) begin
      skew_taps[l] = (window_ranges[l] > 0) ? 50 : $urandom_range(127, 0);
      repeat (skew_taps[l]) begin
        #500 cable_move[l] = 1'b1;
        #500 cable_move[l] = 1'b0;
      end
    end
    $display("lane skew taps %0d %0d %0d %0d %0d %0d", skew_taps[0], skew_taps[1],
             skew_taps[2], skew_taps[3], skew_taps[4], skew_taps[5]);

    // start up, one record per lane
    mark_records();
    repeat (20) @(posedge clk_core);
    rst_core = 1'b0;
    wait_locked("start");
    check_records("start", '1);
    hold_lock = '1;
    for (int l = 0; l < LANES; l++) send_frame(l);
    wait_drained("frames after start");
    check_error_counts("after start");

    // bursts of three errors at the full character rate, 140 words apart,
    // all taken while locked
    for (int n = 0; n < 24; n++) begin
      for (int l = 0; l < LANES; l++) begin
        queue_burst(l);
        repeat (140) queue_word(l, {4'b0, KFLAG_IDLE, WORD_IDLE});
      end
    end
    wait_drained("bursts of three errors");
    check_error_counts("bursts of three errors");

    // A long burst of code errors unlocks lane 1 at its fourth, which is
    // counted, and nothing after it is. The lane locks again by itself.
    // Disparity errors leave lane 4 locked, and each of them is counted.
    hold_lock[1] = 1'b0;
    hold_lock[4] = 1'b0;
    mark_records();
    repeat (50) queue_word(1, {2'd1, 2'd1, KFLAG_IDLE, WORD_IDLE});
    repeat (50) queue_word(4, {2'd2, 2'd2, KFLAG_IDLE, WORD_IDLE});
    code_expected[1]      += 4;
    disparity_expected[4] += 100;
    while (words_queued(1) > 0 || words_queued(4) > 0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    check(!lane_locked[1] && lane_locked[4],
          "lane 1 unlocked by its code errors, lane 4 kept by its disparity errors");
    wait_locked("after the long bursts", 6'b010010);
    check_records("after the long bursts", '0);
    check_error_counts("long bursts");
    hold_lock[1] = 1'b1;
    hold_lock[4] = 1'b1;

    // A burst at the full character rate over many counter visits, with the
    // lock of lane 3 held up, so that every count step crosses.
    hold_lock[3] = 1'b0;
    force u_dut.g_lane[3].u_lane.u_receiver.u_lock.locked = 1'b1;
    repeat (1500) queue_word(3, {2'd2, 2'd1, KFLAG_IDLE, WORD_IDLE});
    code_expected[3]      += 1500;
    disparity_expected[3] += 1500;
    while (words_queued(3) > 0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    release u_dut.g_lane[3].u_lane.u_receiver.u_lock.locked;
    wait_locked("after the forced burst", 6'b001000);
    check_error_counts("full-rate burst of 3000 errors");
    hold_lock[3] = 1'b1;

    // whole scan of lane 2, the window changed once its last tap is measured
    full_scan(2, "scan of lane 2");
    check_results("scan of lane 2", 2, TAPS);
    window_first[2][0] = 26;
    window_last[2][0]  = 58;
    end_scan(2, "scan of lane 2");

    // whole scan of lane 5 with two ranges
    full_scan(5, "scan of lane 5");
    check_results("scan of lane 5", 5, TAPS);
    end_scan(5, "scan of lane 5");
    check_error_counts("after two scans");

    // group reset at about tap 45 of a scan of lane 2
    full_scan(2, "reset in a scan", 1'b0);
    wait_result(45, SCAN_LIMIT);
    hold_lock = '0;
    mark_records();
    @(posedge clk_core) reset_request <= 1'b1;
    @(posedge clk_core) reset_request <= 1'b0;
    while (!group_in_reset) @(posedge clk_core);
    scan_request <= 1'b0;
    results_open = 1'b0;
    flush_expected();
    begin
      int measured;
      measured = results;
      $display("cut after %0d results", measured);
      check_results("reset in a scan", 2, measured);
      repeat (100) @(posedge clk_core);
      check(results == measured, "no result after the group reset");
    end
    wait_locked("after the group reset");
    flush_expected();
    flushing = 1'b0;
    check_records("after the group reset", '1);
    check_error_counts("after the group reset");

    // clock stop at about tap 30 of a scan of lane 5
    full_scan(5, "clock stop in a scan", 1'b0);
    wait_result(30, SCAN_LIMIT);
    hold_lock = '0;
    mark_records();
    fwd_enable = 1'b0;
    while (clock_running && !group_in_reset) @(posedge clk_core);
    scan_request <= 1'b0;
    results_open = 1'b0;
    flush_expected();
    begin
      int measured;
      measured = results;
      $display("cut after %0d results", measured);
      check_results("clock stop in a scan", 5, measured);
      repeat (2000) @(posedge clk_core);
      check(results == measured, "no result after the clock stop");
      check(group_in_reset, "group in reset while its clock is stopped");
    end
    for (int l = 0; l < LANES; l++) word_head[l] = word_tail[l];
    fwd_enable = 1'b1;
    wait_locked("after the clock stop");
    flush_expected();
    flushing = 1'b0;
    check_records("after the clock stop", '1);

    // counting goes on from the restarted Gray counts
    for (int n = 0; n < 6; n++) begin
      for (int l = 0; l < LANES; l++) begin
        queue_burst(l);
        repeat (140) queue_word(l, {4'b0, KFLAG_IDLE, WORD_IDLE});
      end
    end
    hold_lock = '1;
    wait_drained("bursts after the clock stop");
    check_error_counts("bursts after the clock stop");

    // a scan runs whole again
    full_scan(2, "scan after the clock stop");
    check_results("scan after the clock stop", 2, TAPS);
    end_scan(2, "scan after the clock stop");
    check_error_counts("end");

    if (errors == 0) begin
      $display("PASS tb_lane_scan");
      $finish;
    end else begin
      $fatal(1, "tb_lane_scan: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "tb_lane_scan: timeout");
  end

endmodule
