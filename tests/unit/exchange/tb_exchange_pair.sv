// ============================================================================
// tb_exchange_pair.sv : relay at the deadline between boards
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Corner steps at a pin
// ============================================================================
// The line is sampled in the middle of each bit. A north or south message is
// SOF, tag, three own-row words and two corner words, idle stalls left out,
// so the corner step starts with the sixth word.
module tb_pair_pin #(
  parameter time CYCLE = 8334
) (
  input logic clk,
  input logic pin
);

  localparam logic [19:0] SOF_MINUS = 20'b1110101000_1101101000;
  localparam logic [19:0] SOF_PLUS  = 20'b0001010111_0010010111;
  localparam logic [9:0]  K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0]  K28_5_PLUS  = 10'b1100000101;
  localparam int          CORNER_WORD = 5;

  logic [19:0] line = '0;
  time         corner_start = 0;
  int          corners = 0;
  bit          in_message = 1'b0;
  int          word_bits, words;

  task automatic take(input logic value);
    line = {line[18:0], value};
    if (in_message) begin
      word_bits++;
      if (word_bits == 20) begin
        word_bits = 0;
        if (line[19:10] != K28_5_MINUS && line[19:10] != K28_5_PLUS) begin
          if (words == CORNER_WORD) begin
            corner_start = $time - CYCLE / 4 - 19 * (CYCLE / 2);
            corners++;
            in_message = 1'b0;
          end
          words++;
        end
      end
    end
    if (line == SOF_MINUS || line == SOF_PLUS) begin
      in_message = 1'b1;
      word_bits  = 0;
      words      = 1;
    end
  endtask

  always begin
    @(posedge clk);
    #(CYCLE / 4);
    take(pin);
    #(CYCLE / 2);
    take(pin);
  end

endmodule

// ============================================================================
// Testbench
// ============================================================================
module tb_exchange_pair;

  import srp_pkg::*;

  localparam int  DWELL = 8;
  localparam time CYCLE = 8334;
  localparam time BIT   = CYCLE / 2;

  // ==========================================================================
  // Clock, reset and configuration
  // ==========================================================================
  // The deadlines come from +relay_map=, +relay_relay=, +far_map= and
  // +far_relay=, the reset values where not given. +far_release= holds the
  // far boards in reset that many cycles longer. +late= is the number of
  // core cycles by which the relaying board samples each accept after the
  // far boards, +events= the number of events, +spacing= the core cycles
  // between them and +offset_limit= OFFSET_LIMIT of the far boards.
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic far_rst = 1'b1;
  int   far_release = 0;

  always #(CYCLE / 2) clk = !clk;

  logic       us_tick = 1'b0;
  logic [6:0] tick_count = '0;

  always_ff @(posedge clk) begin
    tick_count <= (tick_count == 7'd119) ? '0 : tick_count + 7'd1;
    us_tick    <= tick_count == 7'd119;
  end

  core_config_t cfg_relay, cfg_north, cfg_south;
  int           relay_map, relay_relay, far_map, far_relay, offset_limit;
  int           late = 4;
  int           events = 20;
  int           spacing = 2400;
  logic         running = 1'b0;

  function automatic core_config_t board_config(input int map_deadline, input int relay_deadline,
                                                input logic [7:0] absent);
    core_config_t c;
    c                 = '0;
    c.class_table     = DEFAULT_CLASS_TABLE;
    c.map_deadline    = 16'(map_deadline);
    c.relay_deadline  = 16'(relay_deadline);
    c.prim_timeout    = DEFAULT_PRIM_TIMEOUT;
    c.frame_timeout   = DEFAULT_FRAME_TIMEOUT;
    c.neighbor_absent = absent;
    c.offset_limit    = 16'(offset_limit);
    return c;
  endfunction

  // The relaying board has a far board north and one south of it. Its west
  // lane stays locked and sends idles only, so the west corner of both its
  // north and south messages is still undecided at the relay deadline.
  // Every other part is absent.
  localparam logic [7:0] RELAY_ABSENT = 8'((1 << PART_NE) | (1 << PART_NW) | (1 << PART_E) |
                                           (1 << PART_SE) | (1 << PART_SW));
  localparam logic [7:0] NORTH_ABSENT = 8'((1 << PART_N) | (1 << PART_NE) | (1 << PART_E) |
                                           (1 << PART_SE) | (1 << PART_W) | (1 << PART_NW));
  localparam logic [7:0] SOUTH_ABSENT = 8'((1 << PART_S) | (1 << PART_SE) | (1 << PART_E) |
                                           (1 << PART_NE) | (1 << PART_W) | (1 << PART_SW));

  initial begin
    relay_map   = int'(DEFAULT_MAP_DEADLINE);
    relay_relay = int'(DEFAULT_RELAY_DEADLINE);
    void'($value$plusargs("relay_map=%d", relay_map));
    void'($value$plusargs("relay_relay=%d", relay_relay));
    far_map   = int'(DEFAULT_MAP_DEADLINE);
    far_relay = int'(DEFAULT_RELAY_DEADLINE);
    void'($value$plusargs("far_map=%d", far_map));
    void'($value$plusargs("far_relay=%d", far_relay));
    void'($value$plusargs("far_release=%d", far_release));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("spacing=%d", spacing));
    offset_limit = int'($signed(DEFAULT_OFFSET_LIMIT));
    void'($value$plusargs("offset_limit=%d", offset_limit));
    cfg_relay = board_config(relay_map, relay_relay, RELAY_ABSENT);
    cfg_north = board_config(far_map, far_relay, NORTH_ABSENT);
    cfg_south = board_config(far_map, far_relay, SOUTH_ABSENT);
  end

  // ==========================================================================
  // Flag lane sources, one per board
  // ==========================================================================
  // One queue per source: a push_back into an array of queues with a
  // variable index is lost in the simulator.
  logic [16:0] pending_relay [$];
  logic [16:0] pending_north [$];
  logic [16:0] pending_south [$];
  logic [17:0] current [3];
  logic [2:0]  flag_pin, flag_ready;
  logic        idle_pin, idle_ready;

  for (genvar s = 0; s < 3; s++) begin : g_flags
    link_tx_x1 u_tx (
      .clk        (clk),
      .rst        (rst),
      .word       (current[s][15:0]),
      .kflag      (current[s][17:16]),
      .word_ready (flag_ready[s]),
      .pin        (flag_pin[s])
    );

    initial current[s] = {KFLAG_IDLE, WORD_IDLE};

    always @(posedge clk) begin
      if (flag_ready[s]) begin
        logic [16:0] w;
        if (s == 0 && pending_relay.size() > 0) begin
          w = pending_relay.pop_front();
          current[s] <= {w[16] ? 2'b11 : 2'b00, w[15:0]};
        end else if (s == 1 && pending_north.size() > 0) begin
          w = pending_north.pop_front();
          current[s] <= {w[16] ? 2'b11 : 2'b00, w[15:0]};
        end else if (s == 2 && pending_south.size() > 0) begin
          w = pending_south.pop_front();
          current[s] <= {w[16] ? 2'b11 : 2'b00, w[15:0]};
        end else begin
          current[s] <= {KFLAG_IDLE, WORD_IDLE};
        end
      end
    end
  end

  // silent west neighbor of the relaying board
  link_tx_x1 u_idle (
    .clk        (clk),
    .rst        (rst),
    .word       (WORD_IDLE),
    .kflag      (KFLAG_IDLE),
    .word_ready (idle_ready),
    .pin        (idle_pin)
  );

  function automatic logic [31:0] crc32_of(input logic [15:0] words [$]);
    logic [31:0] value;
    logic [7:0]  data;
    value = 32'hFFFFFFFF;
    foreach (words[k])
      for (int half = 1; half >= 0; half--) begin
        data = words[k][8*half +: 8];
        for (int b = 0; b < 8; b++)
          value = (value >> 1) ^ ((value[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
      end
    return ~value;
  endfunction

  task automatic post_flags(input int source, input int ev);
    logic [15:0] payload [$];
    logic [16:0] words [$];
    logic [31:0] crc;
    payload = {16'({MSG_FLAGS, 12'(ev)})};
    for (int k = 0; k < FLAGS_WORDS; k++) payload.push_back(16'h0000);
    crc = crc32_of(payload);
    words.push_back({1'b1, WORD_SOF});
    foreach (payload[k]) words.push_back({1'b0, payload[k]});
    words.push_back({1'b0, crc[31:16]});
    words.push_back({1'b0, crc[15:0]});
    words.push_back({1'b1, WORD_EOF});
    foreach (words[k])
      if (source == 0)      pending_relay.push_back(words[k]);
      else if (source == 1) pending_north.push_back(words[k]);
      else                  pending_south.push_back(words[k]);
  endtask

  // ==========================================================================
  // Boards and cables
  // ==========================================================================
  logic                    accept_relay = 1'b0, accept_far = 1'b0;
  logic [EVENT_BITS-1:0]   number_relay = '0, number_far = '0;
  logic [3:0]              relay_in, relay_out, north_in, north_out, south_in, south_out;
  logic [3:0]              relay_locked, north_locked, south_locked;
  logic [31:0]             relay_status, north_status, south_status;
  logic                    relay_error, north_error, south_error;
  logic [3:0][15:0]        north_least, north_greatest, south_least, south_greatest;
  logic [3:0]              north_late, south_late;
  logic [20:0]             north_count, south_count;
  logic                    north_map_valid, south_map_valid;
  map_entry_t [TOWERS-1:0] north_map, south_map;
  logic [15:0]             north_map_status, south_map_status;

  // A cable is a line of twelve bit periods (50 ns), sampled a quarter
  // cycle away from the edges at which the transmitters change the pin.
  // Lines 0 and 1 run north from the relaying board and back, 2 and 3 south
  // and back.
  logic        line_clock = 1'b0;
  logic [11:0] cable [4];
  logic [3:0]  cable_in, cable_out;

  assign cable_in = {south_out[LINK_N], relay_out[LINK_S], north_out[LINK_S], relay_out[LINK_N]};

  initial begin
    for (int c = 0; c < 4; c++) cable[c] = '0;
    #(CYCLE / 4);
    forever #(CYCLE / 2) line_clock = !line_clock;
  end

  always @(line_clock)
    for (int c = 0; c < 4; c++) cable[c] <= {cable[c][10:0], cable_in[c]};

  for (genvar c = 0; c < 4; c++) begin : g_cable
    assign cable_out[c] = cable[c][11];
  end

  always_comb begin
    relay_in         = '0;
    relay_in[LINK_N] = cable_out[1];
    relay_in[LINK_S] = cable_out[3];
    relay_in[LINK_W] = idle_pin;
    north_in         = '0;
    north_in[LINK_S] = cable_out[0];
    south_in         = '0;
    south_in[LINK_N] = cable_out[2];
  end

  flag_exchange #(.DWELL_CHARS (DWELL)) u_relay (
    .clk_core               (clk),
    .rst_core               (rst),
    .cfg                    (cfg_relay),
    .us_tick                (us_tick),
    .ev_accept              (accept_relay),
    .ev_number              (number_relay),
    .resync_clear           (1'b0),
    .running                (running),
    .monitor_clear          (1'b0),
    .flag_lane              (flag_pin[0]),
    .neighbor_in            (relay_in),
    .neighbor_out           (relay_out),
    .map_valid              (),
    .map_slot               (),
    .map                    (),
    .map_status             (),
    .prim_done              (),
    .prim_missing           (),
    .prim_rd_slot           ('0),
    .prim_rd_tower          ('0),
    .prim_rd_data           (),
    .flag_locked            (),
    .neighbor_locked        (relay_locked),
    .config_status          (relay_status),
    .offset_least           (),
    .offset_greatest        (),
    .offset_late            (),
    .config_error           (relay_error),
    .count_pulse            (),
    .link_scan_request      ('0),
    .scan_k                 ('0),
    .link_scan_result_valid (),
    .link_scan_result_tap   (),
    .link_scan_result_count (),
    .link_record_valid      (),
    .link_record            (),
    .link_code_error        (),
    .link_disparity_error   (),
    .test_mode              (1'b0),
    .counter_clear          (1'b0),
    .test_latch             (1'b0),
    .test_counts            ()
  );

  flag_exchange #(.DWELL_CHARS (DWELL)) u_north (
    .clk_core               (clk),
    .rst_core               (far_rst),
    .cfg                    (cfg_north),
    .us_tick                (us_tick),
    .ev_accept              (accept_far),
    .ev_number              (number_far),
    .resync_clear           (1'b0),
    .running                (running),
    .monitor_clear          (1'b0),
    .flag_lane              (flag_pin[1]),
    .neighbor_in            (north_in),
    .neighbor_out           (north_out),
    .map_valid              (north_map_valid),
    .map_slot               (),
    .map                    (north_map),
    .map_status             (north_map_status),
    .prim_done              (),
    .prim_missing           (),
    .prim_rd_slot           ('0),
    .prim_rd_tower          ('0),
    .prim_rd_data           (),
    .flag_locked            (),
    .neighbor_locked        (north_locked),
    .config_status          (north_status),
    .offset_least           (north_least),
    .offset_greatest        (north_greatest),
    .offset_late            (north_late),
    .config_error           (north_error),
    .count_pulse            (north_count),
    .link_scan_request      ('0),
    .scan_k                 ('0),
    .link_scan_result_valid (),
    .link_scan_result_tap   (),
    .link_scan_result_count (),
    .link_record_valid      (),
    .link_record            (),
    .link_code_error        (),
    .link_disparity_error   (),
    .test_mode              (1'b0),
    .counter_clear          (1'b0),
    .test_latch             (1'b0),
    .test_counts            ()
  );

  flag_exchange #(.DWELL_CHARS (DWELL)) u_south (
    .clk_core               (clk),
    .rst_core               (far_rst),
    .cfg                    (cfg_south),
    .us_tick                (us_tick),
    .ev_accept              (accept_far),
    .ev_number              (number_far),
    .resync_clear           (1'b0),
    .running                (running),
    .monitor_clear          (1'b0),
    .flag_lane              (flag_pin[2]),
    .neighbor_in            (south_in),
    .neighbor_out           (south_out),
    .map_valid              (south_map_valid),
    .map_slot               (),
    .map                    (south_map),
    .map_status             (south_map_status),
    .prim_done              (),
    .prim_missing           (),
    .prim_rd_slot           ('0),
    .prim_rd_tower          ('0),
    .prim_rd_data           (),
    .flag_locked            (),
    .neighbor_locked        (south_locked),
    .config_status          (south_status),
    .offset_least           (south_least),
    .offset_greatest        (south_greatest),
    .offset_late            (south_late),
    .config_error           (south_error),
    .count_pulse            (south_count),
    .link_scan_request      ('0),
    .scan_k                 ('0),
    .link_scan_result_valid (),
    .link_scan_result_tap   (),
    .link_scan_result_count (),
    .link_record_valid      (),
    .link_record            (),
    .link_code_error        (),
    .link_disparity_error   (),
    .test_mode              (1'b0),
    .counter_clear          (1'b0),
    .test_latch             (1'b0),
    .test_counts            ()
  );

  // ==========================================================================
  // Far boards' maps
  // ==========================================================================
  // Index 0 is the far board north of the relaying board, which takes the
  // relaying board's own rows as its part S and the dead corner as SW;
  // index 1 the one south of it, with parts N and NW.
  int  maps [2], rows_forced [2], corner_kept [2], own_missing [2], late_blocks [2];
  bit  lanes_ok = 1'b0;
  time far_accepted [$];
  time relay_accepted [$];

  task automatic note_map(input int board, input logic [15:0] status);
    bit rows_missing, corner_missing;
    int rows_part, corner_part;
    rows_part      = board == 0 ? PART_S : PART_N;
    corner_part    = board == 0 ? PART_SW : PART_NW;
    rows_missing   = status[2 + rows_part];
    corner_missing = status[2 + corner_part];
    $display("event %0d: %s map %.3f us after the accept, status 0x%04h%s", maps[board],
             board == 0 ? "north" : "south",
             real'($time - far_accepted[maps[board]]) / 1.0e6, status,
             rows_missing ? ", relaying board's own rows forced" : "");
    if (rows_missing)    rows_forced[board]++;
    if (!corner_missing) corner_kept[board]++;
    if (status[0])       own_missing[board]++;
    maps[board]++;
  endtask

  // exchange counter pulses of forced events and late blocks
  localparam int FORCED_COUNT = 8;
  localparam int LATE_COUNT   = 16;

  int forced_counted [2];

  always @(posedge clk) begin
    if (north_map_valid && maps[0] < far_accepted.size()) note_map(0, north_map_status);
    if (south_map_valid && maps[1] < far_accepted.size()) note_map(1, south_map_status);
    if (north_count[FORCED_COUNT]) forced_counted[0]++;
    if (south_count[FORCED_COUNT]) forced_counted[1]++;
    if (north_count[LATE_COUNT]) late_blocks[0]++;
    if (south_count[LATE_COUNT]) late_blocks[1]++;
  end

  // corner steps of the relaying board against its relay deadline
  tb_pair_pin #(.CYCLE (CYCLE)) u_north_pin (.clk (clk), .pin (relay_out[LINK_N]));
  tb_pair_pin #(.CYCLE (CYCLE)) u_south_pin (.clk (clk), .pin (relay_out[LINK_S]));

  int corner_low [2], corner_high [2];

  task automatic note_corner(input int board, input time start);
    int bits;
    bits = int'((real'(start) - real'(relay_accepted[relay_accepted.size() - 1] +
                                      relay_relay * CYCLE)) / real'(BIT));
    $display("event %0d: %s corner step %0d bits after the relay deadline",
             relay_accepted.size() - 1, board == 0 ? "north" : "south", bits);
    if (bits < corner_low[board])  corner_low[board]  = bits;
    if (bits > corner_high[board]) corner_high[board] = bits;
  endtask

  int north_corners = 0, south_corners = 0;

  // Configuration messages before the run pass the same word count, so
  // only steps after the first accept are noted.
  always @(negedge clk) begin
    if (u_north_pin.corners != north_corners) begin
      north_corners = u_north_pin.corners;
      if (running && relay_accepted.size() > 0) note_corner(0, u_north_pin.corner_start);
    end
    if (u_south_pin.corners != south_corners) begin
      south_corners = u_south_pin.corners;
      if (running && relay_accepted.size() > 0) note_corner(1, u_south_pin.corner_start);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  // The boards exchange configuration messages while stopped, then run.
  // Each event moves the accept by one core cycle against the word grid of
  // the lanes. The relaying board samples the accept +late= cycles after the
  // far boards, four by default, as two boards on one strobe can. The flags
  // messages are ready 1 us after the accept. +late= must be at least 1.
  initial begin
    bit clean;
    for (int b = 0; b < 2; b++) begin
      maps[b]        = 0;
      rows_forced[b] = 0;
      corner_kept[b] = 0;
      own_missing[b] = 0;
      late_blocks[b] = 0;
      forced_counted[b] = 0;
      corner_low[b]  = 1 << 30;
      corner_high[b] = -(1 << 30);
    end
    repeat (20) @(posedge clk);
    rst = 1'b0;
    repeat (far_release) @(posedge clk);
    far_rst = 1'b0;
    #(60us);
    lanes_ok = relay_locked[LINK_N] && relay_locked[LINK_S] && relay_locked[LINK_W] &&
               north_locked[LINK_S] && south_locked[LINK_N];
    if (!lanes_ok) $display("lanes not locked");
    $display("configuration: relaying board north 0x%02h south 0x%02h west 0x%02h",
             relay_status[8*LINK_N +: 8], relay_status[8*LINK_S +: 8],
             relay_status[8*LINK_W +: 8]);
    $display("configuration: far north 0x%02h, far south 0x%02h",
             north_status[8*LINK_S +: 8], south_status[8*LINK_N +: 8]);

    @(negedge clk);
    cfg_relay.run_enable = 1'b1;
    cfg_north.run_enable = 1'b1;
    cfg_south.run_enable = 1'b1;
    running              = 1'b1;
    repeat (4) @(negedge clk);
    $display("configuration error at run enable: relaying board %0d, far north %0d, far south %0d",
             relay_error, north_error, south_error);
    repeat (2 * spacing) @(negedge clk);

    for (int e = 0; e < events; e++) begin
      far_accepted.push_back($time + CYCLE / 2);
      accept_far = 1'b1;
      number_far = EVENT_BITS'(e);
      @(negedge clk);
      accept_far = 1'b0;
      repeat (late - 1) @(negedge clk);
      relay_accepted.push_back($time + CYCLE / 2);
      accept_relay = 1'b1;
      number_relay = EVENT_BITS'(e);
      @(negedge clk);
      accept_relay = 1'b0;
      repeat (120 - late) @(negedge clk);
      post_flags(0, e);
      post_flags(1, e);
      post_flags(2, e);
      repeat (spacing - 120) @(negedge clk);
    end

    $display("far boards MAP_DEADLINE %0d RELAY_DEADLINE %0d, relaying board %0d and %0d",
             far_map, far_relay, relay_map, relay_relay);
    $display("relaying board late by %0d cycles, OFFSET_LIMIT %0d", late, offset_limit);
    for (int b = 0; b < 2; b++)
      $display("relaying board's %s corner step %0d to %0d bits after its relay deadline",
               b == 0 ? "north" : "south", corner_low[b], corner_high[b]);
    $display("far north: maps %0d, rows forced %0d, corner kept %0d, own missing %0d, forced %0d",
             maps[0], rows_forced[0], corner_kept[0], own_missing[0], forced_counted[0]);
    $display("far south: maps %0d, rows forced %0d, corner kept %0d, own missing %0d, forced %0d",
             maps[1], rows_forced[1], corner_kept[1], own_missing[1], forced_counted[1]);
    $display("far north: offset least %0d greatest %0d, late %0d, late blocks %0d",
             $signed(north_least[LINK_S]), $signed(north_greatest[LINK_S]), north_late[LINK_S],
             late_blocks[0]);
    $display("far south: offset least %0d greatest %0d, late %0d, late blocks %0d",
             $signed(south_least[LINK_N]), $signed(south_greatest[LINK_N]), south_late[LINK_N],
             late_blocks[1]);
    $display("maps %0d, own rows forced %0d, forced counted %0d, late lanes %0d, late blocks %0d",
             maps[0] + maps[1], rows_forced[0] + rows_forced[1],
             forced_counted[0] + forced_counted[1],
             int'(north_late[LINK_S]) + int'(south_late[LINK_N]),
             late_blocks[0] + late_blocks[1]);
    clean = lanes_ok;
    for (int b = 0; b < 2; b++)
      if (maps[b] != events || rows_forced[b] != 0 || corner_kept[b] != 0 ||
          own_missing[b] != 0 || late_blocks[b] != 0)
        clean = 1'b0;
    if (north_late != 4'h0 || south_late != 4'h0) clean = 1'b0;
    if (clean) $display("tb_exchange_pair: PASS");
    else       $display("tb_exchange_pair: FAIL");
    $finish;
  end

endmodule
