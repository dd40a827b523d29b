// ============================================================================
// tb_lanes.sv : lane group with six serial frame sources
// ============================================================================

`timescale 1ps/1ps

module tb_lanes;

  import srp_pkg::*;

  localparam int LANES = GROUP_LANES;
  localparam int GROUP = 1;

  int    errors = 0;
  string inject = "";
  int    seed = 1;

  // A planted-fault run stops 10 us after its first error, which leaves the
  // cell models time to print their own message.
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
      if (errors == 1 && $test$plusargs("stop_on_error")) begin
        fork
          begin
            #10us;
            $fatal(1, "tb_lanes: stopped after the first error");
          end
        join_none
      end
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

  // forwarded clock, 300 MHz, a little off the core clock ratio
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

  // ==========================================================================
  // Serial sources, one bit per forwarded clock edge
  // ==========================================================================
  // A queued word is {corrupt, kflag, word}. A corrupt word has its high
  // character replaced by a code that is not in the table.
  localparam logic [9:0] BAD_CODE_CHAR = 10'b1101110100;

  // Ring buffers, because Verilator drops pushes to an indexed array of
  // queues.
  localparam int RING = 4096;

  logic [18:0] word_ring [LANES][RING];
  int          word_head [LANES];
  int          word_tail [LANES];

  function automatic int words_queued(input int l);
    return word_tail[l] - word_head[l];
  endfunction

  task automatic queue_word(input int l, input logic [18:0] value);
    word_ring[l][word_tail[l] % RING] = value;
    word_tail[l]++;
  endtask
  logic [LANES-1:0] source_out = '0;
  logic [19:0] shifter [LANES];
  int          bits_left [LANES];
  logic        disparity [LANES];

  always @(posedge fwd_clk or negedge fwd_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (bits_left[l] == 0) begin
        logic [18:0] next;
        logic [9:0]  high, low;
        logic        mid;
        if (words_queued(l) > 0) begin
          next = word_ring[l][word_head[l] % RING];
          word_head[l]++;
        end else begin
          next = {1'b0, KFLAG_IDLE, WORD_IDLE};
        end
        high = code_table[disparity[l]][{next[17], next[15:8]}];
        mid  = rd_table[disparity[l]][{next[17], next[15:8]}];
        low  = code_table[mid][{next[16], next[7:0]}];
        disparity[l] = rd_table[mid][{next[16], next[7:0]}];
        if (next[18]) high = BAD_CODE_CHAR;
        shifter[l]   = {high, low};
        bits_left[l] = 20;
      end
      source_out[l] = shifter[l][19];
      shifter[l]    = {shifter[l][18:0], 1'b0};
      bits_left[l]--;
    end
  end

  // cable skew per lane, 0 to 127 taps of 25 ps
  logic [LANES-1:0] cable_move = '0;
  logic [LANES-1:0] cable_direction = '0;
  wire  [LANES-1:0] lane_pins;
  int               skew_taps [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_cable
    DELAYF u_cable (
      .A (source_out[l]), .LOADN (1'b1), .MOVE (cable_move[l]), .DIRECTION (cable_direction[l]),
      .Z (lane_pins[l]), .CFLAG ()
    );
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                        reset_request = 1'b0;
  wire  [LANES-1:0]            frm_valid;
  wire  [LANES-1:0][17:0]      frm_entry;
  logic [LANES-1:0]            frm_ready = '0;
  wire  [LANES-1:0]            lane_locked;
  wire                         clock_running;
  wire  [LANES-1:0]            good_pulse, bad_pulse;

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
    .group_in_reset    (),
    .scan_request      (1'b0),
    .scan_lane         (3'd0),
    .scan_k            (5'd0),
    .scan_result_valid (),
    .scan_result_tap   (),
    .scan_result_count (),
    .record_valid      (),
    .record            (),
    .code_count        (),
    .disparity_count   ()
  );

  // ==========================================================================
  // Start-up sequence at the clock cells
  // ==========================================================================
  // The divider and gearing resets must be released while ECLKSYNCB holds
  // the edge clock stopped, with no edge clock edge for EDGE_QUIET before, and
  // STOP must fall only once both are released.
  localparam realtime EDGE_QUIET = 10000.0;

  realtime          last_eclk = 0.0;
  int               sequences = 0;
  wire  [LANES-1:0] gear_aligned;

  for (genvar l = 0; l < LANES; l++) begin : g_gear
    assign gear_aligned[l] = u_dut.g_lane[l].u_lane.u_iddr.aligned;
  end

  always @(posedge u_dut.eclk) last_eclk = $realtime;

  task automatic release_check(input string what);
    if (!rst_core)
      check(u_dut.eclk_stop === 1'b1 && $realtime - last_eclk > EDGE_QUIET,
            $sformatf("sequence order: %s reset released while the edge clock runs", what));
  endtask

  always @(negedge u_dut.div_reset)  release_check("divider");
  always @(negedge u_dut.gear_reset) release_check("gearing");

  always @(posedge u_dut.eclk_stop)
    check(u_dut.div_reset === 1'b1 && u_dut.gear_reset === 1'b1,
          "sequence order: edge clock stopped before the resets were asserted");

  always @(negedge u_dut.eclk_stop) begin
    if (!rst_core) begin
      check(u_dut.div_reset === 1'b0 && u_dut.gear_reset === 1'b0,
            "sequence order: edge clock restarted with a reset still held");
      sequences++;
    end
  end

  // Planted faults: STOP dropped before the releases, STOP never raised, or
  // the sequence kept from acting across the clock stop.
  initial begin
    #1;
    if (inject == "release_running") force u_dut.eclk_stop = 1'b0;
    if (inject == "stop_first") begin
      @(posedge u_dut.eclk_stop);
      repeat (2) @(posedge clk_core);
      force u_dut.eclk_stop = 1'b0;
      @(negedge u_dut.div_reset);
      repeat (2) @(posedge clk_core);
      release u_dut.eclk_stop;
    end
  end

  task automatic keep_sequence_away(input bit on);
    if (on && inject == "no_restart") begin
      force u_dut.eclk_stop  = 1'b0;
      force u_dut.div_reset  = 1'b0;
      force u_dut.gear_reset = 1'b0;
    end else if (inject == "no_restart") begin
      release u_dut.eclk_stop;
      release u_dut.div_reset;
      release u_dut.gear_reset;
    end
  endtask

  // ==========================================================================
  // Frames and expected lane FIFO entries
  // ==========================================================================
  typedef struct packed {
    logic [4:0]  required;    // bad-frame reasons that must be set
    logic [4:0]  allowed;     // and the ones that may be
    logic [17:0] entry;
  } expect_t;

  expect_t     expect_ring [LANES][RING];
  int          expect_head [LANES];
  int          expect_tail [LANES];
  int          good_expected [LANES];
  int          bad_expected [LANES];
  int          good_seen [LANES];
  int          bad_seen [LANES];
  int          entries_read [LANES];
  logic [15:0] event_number = 16'h0100;

  function automatic int expected_left(input int l);
    return expect_tail[l] - expect_head[l];
  endfunction

  task automatic expect_entry(input int l, input expect_t e);
    expect_ring[l][expect_tail[l] % RING] = e;
    expect_tail[l]++;
  endtask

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

  function automatic logic [4:0] reason(input logic [15:0] code);
    return code[4:0];
  endfunction

  // damage: "", "stall", "crc", "code", "short", "idle", "long", "header", "lost"
  task automatic send_frame(input int l, input string damage);
    logic [15:0] payload [$];
    logic [31:0] crc;
    int          length;
    expect_t     e;
    payload = {};
    payload.push_back({MSG_FRAME, 7'b0, 5'(GROUP * LANES + l)});
    if (damage == "header") payload[0][4:0] = payload[0][4:0] + 5'd1;
    payload.push_back(event_number);
    payload.push_back({4'b0, 12'(event_number * 3)});
    payload.push_back(16'($urandom));
    for (int s = 0; s < FRAME_SAMPLE_WORDS; s++)
      payload.push_back({2'b00, 2'($urandom_range(2, 0)), 12'($urandom)});
    event_number++;
    crc = frame_crc(payload);
    if (damage == "crc") crc = crc ^ 32'h0001_0000;

    length = (damage == "short" || damage == "idle") ? 100 : FRAME_WORDS;
    queue_word(l, {1'b0, KFLAG_SOF, WORD_SOF});
    for (int w = 0; w < length; w++) begin
      if (damage == "stall" && w == 50) repeat (3) queue_word(l, {1'b0, KFLAG_IDLE, WORD_IDLE});
      queue_word(l, {damage == "code" && w == 120, 2'b00, payload[w]});
    end
    if (damage == "long") queue_word(l, {3'b000, 16'h1234});
    if (damage != "idle") begin
      queue_word(l, {3'b000, crc[31:16]});
      queue_word(l, {3'b000, crc[15:0]});
      queue_word(l, {1'b0, KFLAG_EOF, WORD_EOF});
    end
    repeat (4) queue_word(l, {1'b0, KFLAG_IDLE, WORD_IDLE});

    if (damage == "lost") return;
    if (damage == "" || damage == "stall" || (damage == "crc" && inject == "expect_good")) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        e.required = '0;
        e.allowed  = '0;
        e.entry    = {(w == 0) ? ENTRY_FIRST : (w == FRAME_WORDS - 1) ? ENTRY_LAST : ENTRY_BODY,
                      payload[w]};
        expect_entry(l, e);
      end
      good_expected[l]++;
    end else begin
      case (damage)
        "crc":    begin e.required = reason(BAD_CRC);    e.allowed = e.required; end
        "code":   begin e.required = reason(BAD_CODE);   e.allowed = reason(BAD_CODE | BAD_CRC); end
        "short":  begin e.required = reason(BAD_LENGTH); e.allowed = e.required; end
        "idle":   begin e.required = reason(BAD_LENGTH); e.allowed = e.required; end
        "long":   begin e.required = reason(BAD_LENGTH); e.allowed = e.required; end
        "header": begin e.required = reason(BAD_FORMAT); e.allowed = reason(BAD_FORMAT | BAD_CRC); end
        default:  begin e.required = reason(BAD_OVERFLOW); e.allowed = e.required; end
      endcase
      e.entry = {ENTRY_BAD, 16'b0};
      expect_entry(l, e);
      bad_expected[l]++;
    end
  endtask

  task automatic expect_overflow_marker(input int l);
    expect_t e;
    e.required = reason(BAD_OVERFLOW);
    e.allowed  = e.required;
    e.entry    = {ENTRY_BAD, 16'b0};
    expect_entry(l, e);
    bad_expected[l]++;
  endtask

  // ==========================================================================
  // Core-side reader with random stalls
  // ==========================================================================
  logic [LANES-1:0] hold_lane = '0;
  bit               flushing = 1'b0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (frm_valid[l] && frm_ready[l] && !flushing) begin
        entries_read[l]++;
        if (expected_left(l) == 0) begin
          check(1'b0, $sformatf("lane %0d entry %h not expected", l, frm_entry[l]));
        end else begin
          expect_t e;
          e = expect_ring[l][expect_head[l] % RING];
          expect_head[l]++;
          if (e.entry[17:16] == ENTRY_BAD) begin
            check(frm_entry[l][17:16] == ENTRY_BAD &&
                  (frm_entry[l][4:0] & e.required) == e.required &&
                  (frm_entry[l][4:0] & ~e.allowed) == '0 && frm_entry[l][15:5] == '0,
                  $sformatf("lane %0d entry %h, expected a marker with %b", l, frm_entry[l],
                            e.required));
          end else begin
            check(frm_entry[l] == e.entry,
                  $sformatf("lane %0d entry %h, expected %h", l, frm_entry[l], e.entry));
          end
        end
      end
      if (good_pulse[l]) good_seen[l]++;
      if (bad_pulse[l])  bad_seen[l]++;
    end
    for (int l = 0; l < LANES; l++)
      frm_ready[l] <= !hold_lane[l] && ($urandom_range(9, 0) < 7);
  end

  // ==========================================================================
  // Checking tasks
  // ==========================================================================
  // Every lane must lock within 30 us of its clock running or its reset
  // ending, and one that is trained again within 60 us of losing lock.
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
    $display("%s: locked after %0d core cycles, %0d us", what, waited, waited / 120);
  endtask

  // Lanes in hold_lock must not lose lock, whatever reaches the other lanes.
  logic [LANES-1:0] hold_lock = '0;
  logic [LANES-1:0] drop_seen = '0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (!hold_lock[l]) begin
        drop_seen[l] = 1'b0;
      end else if (!lane_locked[l] && !drop_seen[l]) begin
        drop_seen[l] = 1'b1;
        check(1'b0, $sformatf("lane %0d lost lock", l));
      end
    end
  end

  // move one cable by a number of taps, up or down
  task automatic shift_cable(input int l, input int taps, input bit down);
    cable_direction[l] = down;
    repeat (taps) begin
      #500 cable_move[l] = 1'b1;
      #500 cable_move[l] = 1'b0;
    end
    cable_direction[l] = 1'b0;
  endtask

  task automatic wait_drained();
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < 100000) begin
      @(posedge clk_core);
      waited++;
      busy = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (words_queued(l) > 0 || expected_left(l) > 0) busy = 1'b1;
    end
    repeat (200) @(posedge clk_core);
    for (int l = 0; l < LANES; l++)
      check(expected_left(l) == 0,
            $sformatf("lane %0d: %0d entries never arrived", l, expected_left(l)));
  endtask

  task automatic clear_counts();
    for (int l = 0; l < LANES; l++) begin
      good_expected[l] = 0;
      bad_expected[l]  = 0;
      good_seen[l]     = 0;
      bad_seen[l]      = 0;
    end
  endtask

  task automatic check_counts(input string what);
    if (inject == "count") good_expected[0]++;
    for (int l = 0; l < LANES; l++)
      check(good_seen[l] == good_expected[l] && bad_seen[l] == bad_expected[l],
            $sformatf("%s: lane %0d counted %0d good %0d bad, expected %0d and %0d", what, l,
                      good_seen[l], bad_seen[l], good_expected[l], bad_expected[l]));
  endtask

  // drop everything in flight, the group reset empties the lane FIFOs
  task automatic flush_expected();
    flushing = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      expect_head[l] = expect_tail[l];
      if (inject == "no_flush") begin
        expect_t e;
        e.required = '0;
        e.allowed  = '0;
        e.entry    = {ENTRY_FIRST, 16'hDEAD};
        expect_entry(l, e);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int sequences_before;

  initial begin
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      bits_left[l]    = 0;
      disparity[l]    = 1'b0;
      shifter[l]      = '0;
      entries_read[l] = 0;
      word_head[l]    = 0;
      word_tail[l]    = 0;
      expect_head[l]  = 0;
      expect_tail[l]  = 0;
    end
    clear_counts();
    build_table();

    for (int l = 0; l < LANES; l++) begin
      skew_taps[l] = $urandom_range(127, 0);
      repeat (skew_taps[l]) begin
        #500 cable_move[l] = 1'b1;
        #500 cable_move[l] = 1'b0;
      end
    end
    $display("lane skew taps %0d %0d %0d %0d %0d %0d", skew_taps[0], skew_taps[1],
             skew_taps[2], skew_taps[3], skew_taps[4], skew_taps[5]);

    // start up
    repeat (20) @(posedge clk_core);
    rst_core = 1'b0;
    wait_locked("start");
    check(clock_running, "clock running after start");
    check(sequences == 1 && gear_aligned == '1,
          $sformatf("start: %0d start-up sequences, gearing in step %b", sequences, gear_aligned));
    hold_lock = '1;

    // good frames on every lane, then one of each damage
    for (int n = 0; n < 2; n++)
      for (int l = 0; l < LANES; l++) send_frame(l, "");
    send_frame(0, "crc");
    send_frame(1, "code");
    send_frame(2, "short");
    send_frame(3, "idle");
    send_frame(3, "stall");
    send_frame(4, "long");
    send_frame(5, "header");
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    wait_drained();
    check_counts("good and damaged frames");
    check(lane_locked == '1, "lanes stay locked through damaged frames");

    // a held lane overflows, then drains
    clear_counts();
    hold_lane[2] = 1'b1;
    for (int n = 0; n < 4; n++) send_frame(2, "");
    send_frame(2, "lost");
    if (inject != "no_marker") expect_overflow_marker(2);
    while (words_queued(2) > 0) @(posedge clk_core);
    repeat (500) @(posedge clk_core);
    hold_lane[2] = 1'b0;
    while (expected_left(2) > 0) @(posedge clk_core);
    send_frame(2, "");
    wait_drained();
    check_counts("overflow");

    // a burst of code errors between frames, the lane locks again by itself
    hold_lock[3] = 1'b0;
    repeat (6) queue_word(3, {1'b1, 2'b00, 16'h0000});
    if (inject == "unlock") repeat (6) queue_word(0, {1'b1, 2'b00, 16'h0000});
    while (words_queued(3) > 0) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    check(!lane_locked[3], "lane 3 unlocked by an error burst");
    wait_locked("after an error burst", 6'b001000);
    hold_lock[3] = 1'b1;

    // a skew change puts lane 4 on the data edge, it is trained again
    hold_lock[4] = 1'b0;
    begin
      int total_ps, shift;
      // data edges sit on multiples of the 1666 ps bit time, 67 taps apart
      total_ps = 25 * (skew_taps[4] + int'(u_dut.u_trainer.target[4]));
      shift = (((total_ps + 833) / 1666) * 1666 - total_ps) / 25;
      if (skew_taps[4] + shift > 127) shift = shift - 67;
      if (skew_taps[4] + shift < 0)   shift = shift + 67;
      $display("lane 4 cable moved by %0d taps", shift);
      if (shift >= 0) shift_cable(4, shift, 1'b0);
      else            shift_cable(4, -shift, 1'b1);
    end
    repeat (200) @(posedge clk_core);
    check(!lane_locked[4], "lane 4 unlocked by a skew change");
    wait_locked("after a skew change", 6'b010000, RETRAIN_LIMIT);
    hold_lock[4] = 1'b1;
    clear_counts();
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    wait_drained();
    check_counts("after the error burst and the skew change");

    // forwarded clock stops in the middle of frames and comes back, and the
    // group relocks through a new start-up sequence
    hold_lock = '0;
    clear_counts();
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    repeat (1000) @(posedge clk_core);
    sequences_before = sequences;
    keep_sequence_away(1'b1);
    fwd_enable = 1'b0;
    @(negedge clock_running);
    flush_expected();
    repeat (2) @(posedge clk_core);
    check((lane_locked == '0) != (inject == "stopped_locked") && frm_valid == '0,
          "lanes unlocked and empty while the clock is stopped");
    for (int l = 0; l < LANES; l++) word_head[l] = word_tail[l];
    repeat (2000) @(posedge clk_core);
    check(!clock_running != (inject == "clock_stays"), "clock reported stopped");
    fwd_enable = 1'b1;
    @(posedge clock_running);
    flushing = 1'b0;
    wait_locked("after clock stop");
    check(sequences == sequences_before + 1 && gear_aligned == '1,
          $sformatf("after clock stop: %0d start-up sequences, gearing in step %b",
                    sequences - sequences_before, gear_aligned));
    keep_sequence_away(1'b0);
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    wait_drained();

    // group reset request in the middle of frames
    clear_counts();
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    repeat (600) @(posedge clk_core);
    sequences_before = sequences;
    @(posedge clk_core) reset_request <= 1'b1;
    @(posedge clk_core) reset_request <= 1'b0;
    flush_expected();
    repeat (3) @(posedge clk_core);
    check(lane_locked == '0 && frm_valid == '0, "lanes unlocked and empty after a reset request");
    flushing = 1'b0;
    wait_locked("after reset request");
    check(sequences == sequences_before + 1 && gear_aligned == '1,
          $sformatf("after reset request: %0d start-up sequences, gearing in step %b",
                    sequences - sequences_before, gear_aligned));
    hold_lock = '1;
    clear_counts();
    for (int l = 0; l < LANES; l++) send_frame(l, "");
    if (inject == "extra_entry") expect_overflow_marker(4);
    wait_drained();
    check_counts("after reset request");

    if (errors == 0) begin
      $display("PASS tb_lanes");
      $finish;
    end else begin
      $fatal(1, "tb_lanes: %0d errors", errors);
    end
  end

  initial begin
    #30ms;
    $fatal(1, "tb_lanes: timeout");
  end

endmodule
