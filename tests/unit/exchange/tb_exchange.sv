// ============================================================================
// tb_exchange.sv : flag_exchange unit testbench, serial lanes
// ============================================================================

`timescale 1ps/1ps

module tb_exchange;

  import srp_pkg::*;

  localparam int  DWELL       = 8;
  localparam time CYCLE       = 8334;
  localparam time BX          = 25000;
  localparam int  MAP_LIMIT   = 720;
  localparam int  RELAY_LIMIT = 588;
  localparam int  INTERVAL    = 1024;
  localparam int  BLOCK       = 64;
  localparam int  WORD_CYCLES = 10;

  // ==========================================================================
  // Clock, reset and configuration
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CYCLE / 2) clk = !clk;

  core_config_t cfg;
  logic         running       = 1'b0;
  logic         monitor_clear = 1'b0;
  logic         us_tick;
  logic [6:0]   tick_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tick_count <= '0;
      us_tick    <= 1'b0;
    end else begin
      tick_count <= (tick_count == 7'd119) ? '0 : tick_count + 7'd1;
      us_tick    <= tick_count == 7'd119;
    end
  end

  task automatic default_config();
    cfg                 = '0;
    cfg.run_enable      = 1'b0;
    cfg.class_table     = DEFAULT_CLASS_TABLE;
    cfg.map_deadline    = 16'(MAP_LIMIT);
    cfg.relay_deadline  = 16'(RELAY_LIMIT);
    cfg.prim_timeout    = DEFAULT_PRIM_TIMEOUT;
    cfg.frame_timeout   = DEFAULT_FRAME_TIMEOUT;
    cfg.window_5x5      = 1'b0;
    cfg.neighbor_absent = '0;
    cfg.offset_limit    = DEFAULT_OFFSET_LIMIT;
  endtask

  // Settings and core state change at the falling edge, away from the edge
  // that samples them.
  task automatic set_run(input bit enable, input bit run);
    @(negedge clk);
    cfg.run_enable = enable;
    running        = run;
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                    ev_accept = 1'b0;
  logic [EVENT_BITS-1:0]   ev_number = '0;
  logic                    resync_clear = 1'b0;
  logic                    flag_lane;
  logic [3:0]              neighbor_in, neighbor_out;
  logic                    map_valid;
  logic [SLOT_BITS-1:0]    map_slot;
  map_entry_t [TOWERS-1:0] map;
  logic [15:0]             map_status;
  logic [SLOTS-1:0]        prim_done, prim_missing;
  logic [SLOT_BITS-1:0]    prim_rd_slot = '0;
  logic [4:0]              prim_rd_tower = '0;
  logic [15:0]             prim_rd_data;
  logic                    flag_locked;
  logic [3:0]              neighbor_locked;
  logic [31:0]             config_status;
  logic [3:0][15:0]        offset_least, offset_greatest;
  logic [3:0]              offset_late;
  logic                    config_error;
  logic [20:0]             count_pulse;

  flag_exchange #(.DWELL_CHARS (DWELL)) dut (
    .clk_core               (clk),
    .rst_core               (rst),
    .cfg                    (cfg),
    .us_tick                (us_tick),
    .ev_accept              (ev_accept),
    .ev_number              (ev_number),
    .resync_clear           (resync_clear),
    .running                (running),
    .monitor_clear          (monitor_clear),
    .flag_lane              (flag_lane),
    .neighbor_in            (neighbor_in),
    .neighbor_out           (neighbor_out),
    .map_valid              (map_valid),
    .map_slot               (map_slot),
    .map                    (map),
    .map_status             (map_status),
    .prim_done              (prim_done),
    .prim_missing           (prim_missing),
    .prim_rd_slot           (prim_rd_slot),
    .prim_rd_tower          (prim_rd_tower),
    .prim_rd_data           (prim_rd_data),
    .flag_locked            (flag_locked),
    .neighbor_locked        (neighbor_locked),
    .config_status          (config_status),
    .offset_least           (offset_least),
    .offset_greatest        (offset_greatest),
    .offset_late            (offset_late),
    .config_error           (config_error),
    .count_pulse            (count_pulse),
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
  // Checks
  // ==========================================================================
  int checks   = 0;
  int failures = 0;
  bit plant    = 1'b0;
  bit trace    = 1'b0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("  ok    %s", what);
    end else begin
      failures++;
      $display("  FAIL  %s, at %.3f us", what, real'($time) / 1.0e6);
    end
  endtask

  // ==========================================================================
  // Lane CRCs
  // ==========================================================================
  // CRC-32 of the flag lane and of release 1.1 neighbor messages
  function automatic logic [31:0] crc32_of(input logic [15:0] words [$]);
    logic [31:0] value;
    logic [7:0]  data;
    value = 32'hFFFFFFFF;
    foreach (words[k]) begin
      for (int half = 1; half >= 0; half--) begin
        data = words[k][8*half +: 8];
        for (int b = 0; b < 8; b++)
          value = (value >> 1) ^ ((value[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
      end
    end
    return ~value;
  endfunction

  // CRC-16/CCITT-FALSE of release 1.2 neighbor messages, high byte first
  function automatic logic [15:0] crc16_step(input logic [15:0] value, input logic [15:0] word);
    for (int b = 15; b >= 0; b--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[b]) ? 16'h1021 : 16'h0);
    return value;
  endfunction

  function automatic logic [15:0] crc16_of(input logic [15:0] words [$]);
    logic [15:0] value;
    value = 16'hFFFF;
    foreach (words[k]) value = crc16_step(value, words[k]);
    return value;
  endfunction

  // ==========================================================================
  // Lane sources
  // ==========================================================================
  // Source 0 is the tower-flag lane, 1 to 4 the neighbor lanes 0 to 3 into
  // the board. A source sends whole messages and idles between them. On the
  // flag lane a queued flags message goes ahead of queued primitives.
  // One queue for all sources, each word as {urgent, source, last, control,
  // word}. A push_back on an array of queues with a variable index is lost
  // in the simulator (5.046), so the sources share a flat queue.
  logic [21:0] pending [$];
  logic [17:0] current [5];
  logic [4:0]  source_pin;
  logic [4:0]  source_ready;
  logic [4:0]  source_dead = '0;
  time         source_end [5];

  bit source_busy [5];

  for (genvar s = 0; s < 5; s++) begin : g_source
    bit in_message = 1'b0;
    bit from_urgent = 1'b0;

    assign source_busy[s] = in_message;

    link_tx_x1 u_tx (
      .clk        (clk),
      .rst        (rst),
      .word       (current[s][15:0]),
      .kflag      (current[s][17:16]),
      .word_ready (source_ready[s]),
      .pin        (source_pin[s])
    );

    initial current[s] = {KFLAG_IDLE, WORD_IDLE};

    always @(posedge clk) begin
      if (rst) begin
        in_message = 1'b0;
      end else if (source_ready[s]) begin
        if (!in_message) begin
          foreach (pending[k])
            if (pending[k][20:18] == 3'(s) &&
                (!in_message || (pending[k][21] && !from_urgent))) begin
              in_message  = 1'b1;
              from_urgent = pending[k][21];
            end
        end
        if (in_message) begin
          logic [17:0] w;
          int          at;
          at = -1;
          foreach (pending[k])
            if (at < 0 && pending[k][20:18] == 3'(s) && pending[k][21] == from_urgent) at = k;
          w = pending[at][17:0];
          pending.delete(at);
          if (w[17]) begin
            in_message    = 1'b0;
            source_end[s] = $time;
          end
          if (!w[16])                current[s] <= {2'b00, w[15:0]};
          else if (w[15:0] == WORD_IDLE) current[s] <= {KFLAG_IDLE, WORD_IDLE};
          else                       current[s] <= {2'b11, w[15:0]};
        end else begin
          current[s] <= {KFLAG_IDLE, WORD_IDLE};
        end
      end
    end
  end

  assign flag_lane   = source_dead[0] ? 1'b0 : source_pin[0];
  assign neighbor_in = source_pin[4:1] & ~source_dead[4:1];

  // Upstream and the neighbors flush their queues at a resync (assumed), so
  // only messages already on the lane go on.
  task automatic flush_sources();
    logic [21:0] kept [$];
    bit          keeping [5];
    for (int k = 0; k < 5; k++) keeping[k] = source_busy[k];
    foreach (pending[k]) begin
      int source = int'(pending[k][20:18]);
      if (keeping[source]) begin
        kept.push_back(pending[k]);
        if (pending[k][17]) keeping[source] = 1'b0;
      end
    end
    pending = kept;
  endtask

  // gap idle words, SOF, the body (every word up to the CRC) and EOF
  task automatic queue_words(input int source, input logic [15:0] body [$], input bit urgent,
                             input int gap);
    for (int g = 0; g < gap; g++) pending.push_back({urgent, 3'(source), 2'b01, WORD_IDLE});
    pending.push_back({urgent, 3'(source), 2'b01, WORD_SOF});
    foreach (body[k]) pending.push_back({urgent, 3'(source), 2'b00, body[k]});
    pending.push_back({urgent, 3'(source), 2'b11, WORD_EOF});
  endtask

  // payload is the tag and the words after it; bad flips one CRC bit
  task automatic post32(input int source, input logic [15:0] payload [$], input bit urgent,
                        input bit bad, input int gap = 1);
    logic [31:0] crc;
    logic [15:0] body [$];
    crc = crc32_of(payload);
    if (bad) crc[0] = !crc[0];
    body = payload;
    body.push_back(crc[31:16]);
    body.push_back(crc[15:0]);
    queue_words(source, body, urgent, gap);
  endtask

  // damage flips bit 0 of one word after the CRC is taken: 0 the tag, the
  // payload words after it, payload.size() the CRC word, -1 none
  task automatic post16(input int source, input logic [15:0] payload [$], input int damage,
                        input int gap = 1);
    logic [15:0] body [$];
    body = payload;
    body.push_back(crc16_of(payload));
    if (damage >= 0) body[damage] = body[damage] ^ 16'h0001;
    queue_words(source, body, 1'b0, gap);
  endtask

  function automatic logic [15:0] tag_of(input logic [3:0] kind, input int ev);
    return {kind, 12'(ev)};
  endfunction

  task automatic post_flags(input int ev, input logic [71:0] flags, input bit bad);
    logic [15:0] p [$];
    logic [79:0] v;
    v = 80'(flags);
    p = {tag_of(MSG_FLAGS, ev)};
    for (int k = 0; k < FLAGS_WORDS; k++) p.push_back(v[16*k +: 16]);
    post32(0, p, 1'b1, bad);
  endtask

  function automatic logic [15:0] tower_word(input int ev, input int t);
    return {5'(t), 3'(t % 8), 8'(ev * 16 + t)};
  endfunction

  task automatic post_prims(input int ev, input int bad_index);
    for (int m = 0; m < PRIM_MESSAGES; m++) begin
      logic [15:0] p [$];
      p = {tag_of(MSG_PRIMITIVES, ev)};
      for (int k = 0; k < PRIM_WORDS; k++) p.push_back(tower_word(ev, 4*m + k));
      post32(0, p, 1'b0, m == bad_index);
    end
  endtask

  task automatic post_ew(input int lane, input int ev, input logic [23:0] part,
                         input bit valid, input int damage, input int gap = 1);
    logic [31:0] v;
    v = {7'b0, valid, valid ? part : 24'b0};
    post16(lane + 1, {tag_of(MSG_NEIGHBOR_EW, ev), v[15:0], v[31:16]}, damage, gap);
  endtask

  // valid is {east corner, west corner, own rows}
  function automatic logic [79:0] ns_vector(input logic [35:0] rows, input logic [11:0] west,
                                            input logic [11:0] east, input logic [2:0] valid);
    logic [79:0] v;
    v        = '0;
    v[35:0]  = valid[0] ? rows : 36'b0;
    v[36]    = valid[0];
    v[59:48] = valid[1] ? west : 12'b0;
    v[71:60] = valid[2] ? east : 12'b0;
    v[72]    = valid[1];
    v[73]    = valid[2];
    return v;
  endfunction

  task automatic post_ns(input int lane, input int ev, input logic [35:0] rows,
                         input logic [11:0] west, input logic [11:0] east,
                         input logic [2:0] valid, input int damage, input int gap = 1);
    logic [79:0] v;
    v = ns_vector(rows, west, east, valid);
    post16(lane + 1, {tag_of(MSG_NEIGHBOR_NS, ev), v[15:0], v[31:16], v[47:32], v[63:48],
                      v[79:64]}, damage, gap);
  endtask

  // release 1.1 neighbor messages, CRC-32 and the old layouts
  task automatic post_old_ew(input int lane, input int ev, input logic [23:0] part);
    logic [31:0] v;
    v = {7'b0, 1'b1, part};
    post32(lane + 1, {tag_of(MSG_OLD_EW, ev), v[15:0], v[31:16]}, 1'b0, 1'b0);
  endtask

  task automatic post_old_ns(input int lane, input int ev, input logic [35:0] rows,
                             input logic [11:0] west, input logic [11:0] east);
    logic [63:0] v;
    v = {4'b0111, east, west, rows};
    post32(lane + 1, {tag_of(MSG_OLD_NS, ev), v[15:0], v[31:16], v[47:32], v[63:48]}, 1'b0,
           1'b0);
  endtask

  // ==========================================================================
  // Configuration messages
  // ==========================================================================
  typedef struct {
    logic [11:0] version;
    logic [15:0] map_deadline;
    logic [15:0] relay_deadline;
    logic [15:0] class_table;
    logic        window;
    logic        near;
    logic        west;
    logic        east;
  } config_msg_t;

  function automatic int own_part(input int lane);
    case (lane)
      LINK_N:  return PART_N;
      LINK_E:  return PART_E;
      LINK_S:  return PART_S;
      default: return PART_W;
    endcase
  endfunction

  // a message that agrees with this board's settings on input lane
  function automatic config_msg_t agreeing(input int lane);
    config_msg_t m;
    m.version        = CONFIG_FORMAT;
    m.map_deadline   = cfg.map_deadline;
    m.relay_deadline = cfg.relay_deadline;
    m.class_table    = cfg.class_table;
    m.window         = cfg.window_5x5;
    m.near           = 1'b0;
    m.west           = (lane == LINK_N) ? cfg.neighbor_absent[PART_NW] :
                       (lane == LINK_S) ? cfg.neighbor_absent[PART_SW] : 1'b0;
    m.east           = (lane == LINK_N) ? cfg.neighbor_absent[PART_NE] :
                       (lane == LINK_S) ? cfg.neighbor_absent[PART_SE] : 1'b0;
    return m;
  endfunction

  // the message this board must send on output lane
  function automatic config_msg_t own_config(input int lane);
    config_msg_t m;
    m.version        = CONFIG_FORMAT;
    m.map_deadline   = cfg.map_deadline;
    m.relay_deadline = cfg.relay_deadline;
    m.class_table    = cfg.class_table;
    m.window         = cfg.window_5x5;
    m.near           = cfg.neighbor_absent[own_part(lane)];
    m.west           = (lane == LINK_N || lane == LINK_S) ? cfg.neighbor_absent[PART_W] : 1'b0;
    m.east           = (lane == LINK_N || lane == LINK_S) ? cfg.neighbor_absent[PART_E] : 1'b0;
    return m;
  endfunction

  function automatic logic [15:0] config_word(input config_msg_t m, input int k);
    case (k)
      0:       return {MSG_CONFIG, m.version};
      1:       return m.map_deadline;
      2:       return m.relay_deadline;
      3:       return m.class_table;
      default: return {9'b0, m.east, m.west, m.near, 3'b0, m.window};
    endcase
  endfunction

  task automatic post_config(input int lane, input config_msg_t m, input int damage = -1,
                             input int gap = 1);
    logic [15:0] p [$];
    for (int k = 0; k <= CONFIG_WORDS; k++) p.push_back(config_word(m, k));
    post16(lane + 1, p, damage, gap);
  endtask

  // CONFIG_STATUS byte of a lane: bits 1..0 state, 2 version, 3 MAP_DEADLINE,
  // 4 RELAY_DEADLINE, 5 WINDOW, 6 CLASS_TABLE, 7 absence
  localparam logic [7:0] STATE_NONE   = 8'h00;
  localparam logic [7:0] STATE_AGREED = 8'h01;
  localparam logic [7:0] STATE_OLDER  = 8'h03;
  localparam int         FIELD_VERSION = 2;
  localparam int         FIELD_MAP     = 3;
  localparam int         FIELD_RELAY   = 4;
  localparam int         FIELD_WINDOW  = 5;
  localparam int         FIELD_CLASS   = 6;
  localparam int         FIELD_ABSENCE = 7;

  // the error line and its counter pulse may follow a change by a few cycles
  localparam int ERROR_CYCLES = 16;

  function automatic logic [7:0] differs(input int field);
    return 8'h02 | 8'(1 << field);
  endfunction

  function automatic logic [7:0] status_of(input int lane);
    return config_status[8*lane +: 8];
  endfunction

  task automatic check_status(input int lane, input logic [7:0] want, input string what);
    logic [7:0] seen;
    seen = status_of(lane);
    check(seen == want, $sformatf("lane %0d: %s (status 0x%02h, want 0x%02h)", lane, what, seen,
                                  want));
  endtask

  // ==========================================================================
  // Monitors of the neighbor outputs
  // ==========================================================================
  // One record per message between SOF and EOF: the words with the CRC
  // last, the idle words before each word, and the time each word and the
  // message ends were taken. Configuration messages go to a queue of their
  // own.
  typedef struct {
    logic [15:0] words  [12];
    int          stalls [12];
    time         at     [12];
    int          count;
    bit          good;
    time         started;
    time         ended;
  } seen_t;

  seen_t      event_out  [4][$];
  seen_t      config_out [4][$];
  int         stray_out  [4];
  time        config_tag_at [4];
  logic [3:0] out_locked;

  function automatic logic [15:0] crc16_seen(input seen_t m, input int words);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int k = 0; k < words; k++) value = crc16_step(value, m.words[k]);
    return value;
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_sink
    logic        word_valid, code_error;
    logic [15:0] word;
    logic [1:0]  kflag;
    seen_t       building;
    bit          receiving = 1'b0;
    bit          damaged = 1'b0;
    int          stall = 0;

    initial stray_out[l] = 0;

    link_rx_x1 #(.DWELL_CHARS (DWELL)) u_rx (
      .clk          (clk),
      .rst          (rst),
      .pin          (neighbor_out[l]),
      .word_valid   (word_valid),
      .word         (word),
      .kflag        (kflag),
      .code_error   (code_error),
      .locked       (out_locked[l]),
      .scan_request (1'b0),
      .scan_k       ('0)
    );

    always @(posedge clk) begin
      if (word_valid && out_locked[l]) begin
        if (word == WORD_SOF && kflag == KFLAG_SOF && !code_error) begin
          if (receiving) stray_out[l]++;
          receiving        = 1'b1;
          damaged          = 1'b0;
          stall            = 0;
          building.count   = 0;
          building.good    = 1'b0;
          building.started = $time;
        end else if (!receiving) begin
        end else if (word == WORD_IDLE && kflag == KFLAG_IDLE && !code_error) begin
          stall++;
        end else if (word == WORD_EOF && kflag == KFLAG_EOF && !code_error) begin
          receiving      = 1'b0;
          building.ended = $time;
          building.good  = !damaged && building.count >= 2 &&
                           crc16_seen(building, building.count - 1) ==
                           building.words[building.count - 1];
          if (building.words[0][15:12] == MSG_CONFIG) config_out[l].push_back(building);
          else                                        event_out[l].push_back(building);
          if (trace) $display("        %0t lane %0d out: %s", $time, l, message_text(building));
        end else if (kflag != 2'b00 || code_error) begin
          damaged = 1'b1;
        end else if (building.count < 12) begin
          building.words[building.count]  = word;
          building.stalls[building.count] = stall;
          building.at[building.count]     = $time;
          if (building.count == 0 && word[15:12] == MSG_CONFIG) config_tag_at[l] = $time;
          building.count++;
          stall = 0;
        end else begin
          damaged = 1'b1;
          stray_out[l]++;
        end
      end
    end
  end

  // ==========================================================================
  // Maps, counters, accept times and locks
  // ==========================================================================
  typedef struct {
    logic [SLOT_BITS-1:0] slot;
    logic [95:0]          entries;
    logic [15:0]          status;
    time                  made;
  } map_seen_t;

  map_seen_t maps [$];
  int        counters [21];
  time       accepted_at [int];

  always @(posedge clk) begin
    if (map_valid) begin
      map_seen_t m;
      m.slot    = map_slot;
      m.entries = map;
      m.status  = map_status;
      m.made    = $time;
      maps.push_back(m);
    end
    for (int c = 0; c < 21; c++) if (count_pulse[c]) counters[c]++;
  end

  // Lock losses other than those of lanes killed or reset on purpose. Bits
  // 3..0 are the inputs, 7..4 the output monitors, 8 the flag lane.
  logic [8:0] locks_before   = '0;
  logic [8:0] unlock_allowed = '0;
  int         lock_losses    = 0;

  always @(posedge clk) begin
    logic [8:0] now_locked;
    now_locked = {flag_locked, out_locked, neighbor_locked};
    for (int i = 0; i < 9; i++)
      if (locks_before[i] && !now_locked[i] && !unlock_allowed[i]) begin
        lock_losses++;
        $display("        lock lost on %0d at %0t", i, $time);
      end
    locks_before <= now_locked;
  end

  task automatic accept(input int ev);
    @(posedge clk);
    ev_accept <= 1'b1;
    ev_number <= EVENT_BITS'(ev);
    accepted_at[ev] = $time;
    @(posedge clk);
    ev_accept <= 1'b0;
  endtask

  task automatic clear_records();
    maps = {};
    for (int l = 0; l < 4; l++) begin
      event_out[l]  = {};
      config_out[l] = {};
    end
    for (int c = 0; c < 21; c++) counters[c] = 0;
    accepted_at.delete();
  endtask

  task automatic resync();
    @(posedge clk);
    resync_clear <= 1'b1;
    @(posedge clk);
    resync_clear <= 1'b0;
    clear_records();
  endtask

  task automatic wait_locked(input logic [3:0] needed);
    int waited = 0;
    while (!(flag_locked && (neighbor_locked & needed) == needed && (&out_locked)) &&
           waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    check(flag_locked && (neighbor_locked & needed) == needed && (&out_locked),
          "lanes locked");
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // An input lane goes silent on purpose until it is revived and locked.
  task automatic kill_lane(input int lane);
    int waited = 0;
    unlock_allowed[lane] = 1'b1;
    source_dead[lane + 1] = 1'b1;
    while (neighbor_locked[lane] && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(!neighbor_locked[lane], $sformatf("lane %0d unlocked", lane));
  endtask

  task automatic revive_lane(input int lane);
    int waited = 0;
    source_dead[lane + 1] = 1'b0;
    while (!neighbor_locked[lane] && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    check(neighbor_locked[lane], $sformatf("lane %0d locked again", lane));
    wait_cycles(4);
    unlock_allowed[lane] = 1'b0;
  endtask

  task automatic core_reset();
    unlock_allowed = '1;
    @(negedge clk);
    rst     = 1'b1;
    pending = {};
    repeat (20) @(negedge clk);
    rst = 1'b0;
    wait_locked(4'b1111);
    wait_cycles(4);
    unlock_allowed = '0;
    clear_records();
  endtask

  // ==========================================================================
  // Reference map
  // ==========================================================================
  // Cell flags of the extended map, rows -2 to 5 and columns -2 to 7, and
  // the part of each cell. Absent and missing parts are given by masks.
  logic [2:0] truth [-2:5][-2:7];

  function automatic int part_of(input int r, input int c);
    if (r >= ROWS) return (c < 0) ? PART_NW : (c >= COLS) ? PART_NE : PART_N;
    if (r < 0)     return (c < 0) ? PART_SW : (c >= COLS) ? PART_SE : PART_S;
    if (c < 0)     return PART_W;
    if (c >= COLS) return PART_E;
    return -1;
  endfunction

  function automatic logic [95:0] reference_map(input bit own_ok, input logic [7:0] missing,
                                                input logic [7:0] absent);
    logic [95:0] m;
    bit          high [-2:5][-2:7];
    bit          forced [TOWERS];
    logic [1:0]  code [TOWERS];
    int          reach, p;
    reach = cfg.window_5x5 ? 2 : 1;
    for (int t = 0; t < TOWERS; t++) begin
      forced[t] = !own_ok;
      for (int r = -2; r <= 5; r++)
        for (int c = -2; c <= 7; c++) begin
          p = part_of(r, c);
          if (p >= 0 && missing[p] && r - t / COLS <= reach && t / COLS - r <= reach &&
              c - t % COLS <= reach && t % COLS - c <= reach)
            forced[t] = 1'b1;
        end
      code[t] = forced[t] ? CLASS_HIGH : cfg.class_table[2*truth[t / COLS][t % COLS] +: 2];
    end
    for (int r = -2; r <= 5; r++)
      for (int c = -2; c <= 7; c++) begin
        p = part_of(r, c);
        if (p < 0) high[r][c] = code[COLS*r + c] >= CLASS_HIGH;
        else       high[r][c] = !missing[p] && !absent[p] &&
                                cfg.class_table[2*truth[r][c] + 1];
      end
    for (int t = 0; t < TOWERS; t++) begin
      bit marked = 1'b0;
      for (int r = t / COLS - reach; r <= t / COLS + reach; r++)
        for (int c = t % COLS - reach; c <= t % COLS + reach; c++)
          if (high[r][c]) marked = 1'b1;
      m[4*t +: 4] = {forced[t], marked, code[t]};
    end
    return m;
  endfunction

  // ==========================================================================
  // Payloads from the truth table
  // ==========================================================================
  function automatic logic [71:0] own_flags();
    logic [71:0] v;
    for (int t = 0; t < TOWERS; t++) v[3*t +: 3] = truth[t / COLS][t % COLS];
    return v;
  endfunction

  // the columns a neighbor sends, our columns first_col and first_col + 1
  function automatic logic [23:0] columns(input int first_col);
    logic [23:0] v;
    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < 2; j++) v[3*(2*row + j) +: 3] = truth[row][first_col + j];
    return v;
  endfunction

  function automatic logic [35:0] rows_of(input int first_row);
    logic [35:0] v;
    for (int i = 0; i < 2; i++)
      for (int col = 0; col < COLS; col++) v[3*(6*i + col) +: 3] = truth[first_row + i][col];
    return v;
  endfunction

  function automatic logic [11:0] corner(input int first_row, input int first_col);
    logic [11:0] v;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) v[3*(2*i + j) +: 3] = truth[first_row + i][first_col + j];
    return v;
  endfunction

  task automatic random_truth(input int seed, input int high_percent);
    int s = seed;
    for (int r = -2; r <= 5; r++)
      for (int c = -2; c <= 7; c++) begin
        int roll = $urandom(s) % 100;
        s = s * 1103515245 + 12345;
        truth[r][c] = (roll < high_percent) ? 3'(4 + roll % 4) : 3'(roll % 4);
      end
  endtask

  // every input of one event, each part with its valid bit, at the usual
  // times; a damage index of -1 sends the message whole
  typedef struct {
    bit flags_sent, flags_bad;
    int prims_bad;
    bit north_sent, east_sent, south_sent, west_sent;
    int north_damage, east_damage, south_damage, west_damage;
    logic [7:0] valid;
  } inputs_t;

  function automatic inputs_t all_inputs();
    inputs_t i;
    i.flags_sent = 1; i.flags_bad = 0; i.prims_bad = -1;
    i.north_sent = 1; i.east_sent = 1; i.south_sent = 1; i.west_sent = 1;
    i.north_damage = -1; i.east_damage = -1; i.south_damage = -1; i.west_damage = -1;
    i.valid = 8'hFF;
    return i;
  endfunction

  task automatic post_flag_lane(input int ev, input inputs_t in);
    if (in.flags_sent) post_flags(ev, own_flags(), in.flags_bad);
    post_prims(ev, in.prims_bad);
  endtask

  task automatic post_east(input int ev, input inputs_t in);
    if (in.east_sent) post_ew(LINK_E, ev, columns(COLS), in.valid[PART_E], in.east_damage);
  endtask

  task automatic post_west(input int ev, input inputs_t in);
    if (in.west_sent) post_ew(LINK_W, ev, columns(-2), in.valid[PART_W], in.west_damage);
  endtask

  task automatic post_east_west(input int ev, input inputs_t in);
    post_east(ev, in);
    post_west(ev, in);
  endtask

  task automatic post_north_south(input int ev, input inputs_t in);
    if (in.north_sent)
      post_ns(LINK_N, ev, rows_of(ROWS), corner(ROWS, -2), corner(ROWS, COLS),
              {in.valid[PART_NE], in.valid[PART_NW], in.valid[PART_N]}, in.north_damage);
    if (in.south_sent)
      post_ns(LINK_S, ev, rows_of(-2), corner(-2, -2), corner(-2, COLS),
              {in.valid[PART_SE], in.valid[PART_SW], in.valid[PART_S]}, in.south_damage);
  endtask

  // the four messages this board must send for an event, k = 0 the tag
  function automatic logic [15:0] expected_word(input int lane, input int ev, input int k,
                                                input bit own_ok, input bit west_ok,
                                                input bit east_ok);
    logic [79:0] v;
    logic [71:0] own;
    own = own_flags();
    v = '0;
    if (lane == LINK_N || lane == LINK_S) begin
      int first = (lane == LINK_N) ? 2 : 0;
      v = ns_vector(lane == LINK_N ? own[71:36] : own[35:0], corner(first, -2),
                    corner(first, COLS), {east_ok, west_ok, own_ok});
      if (k == 0) return tag_of(MSG_NEIGHBOR_NS, ev);
    end else begin
      v[23:0] = own_ok ? columns(lane == LINK_E ? COLS - 2 : 0) : 24'b0;
      v[24]   = own_ok;
      if (k == 0) return tag_of(MSG_NEIGHBOR_EW, ev);
    end
    return v[16*(k-1) +: 16];
  endfunction

  function automatic int message_words(input int lane);
    return (lane == LINK_N || lane == LINK_S) ? 1 + NS_WORDS : 1 + EW_WORDS;
  endfunction

  // a message is good, of its length with one CRC word, and as expected
  function automatic bit sent_as(input int lane, input int index, input int ev, input bit own_ok,
                                 input bit west_ok, input bit east_ok);
    bit ok;
    int words;
    words = message_words(lane);
    ok = event_out[lane].size() > index;
    if (ok) begin
      ok = event_out[lane][index].good && event_out[lane][index].count == words + 1;
      for (int k = 0; k < words && ok; k++)
        if (event_out[lane][index].words[k] !== expected_word(lane, ev, k, own_ok, west_ok,
                                                              east_ok))
          ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic string message_text(input seen_t m);
    string s;
    s = $sformatf("%0d words, %s CRC:", m.count, m.good ? "good" : "bad");
    for (int k = 0; k < m.count && k < 12; k++) s = {s, $sformatf(" %04h", m.words[k])};
    return s;
  endfunction

  task automatic check_sent(input int lane, input int index, input int ev, input bit own_ok,
                            input bit west_ok, input bit east_ok, input string what);
    bit ok;
    ok = sent_as(lane, index, ev, own_ok, west_ok, east_ok);
    if (!ok && event_out[lane].size() > index)
      $display("        seen %s", message_text(event_out[lane][index]));
    if (!ok && event_out[lane].size() <= index)
      $display("        %0d messages seen on lane %0d", event_out[lane].size(), lane);
    check(ok, what);
  endtask

  function automatic string map_text(input logic [95:0] m);
    string s = "";
    for (int t = TOWERS - 1; t >= 0; t--) s = {s, $sformatf("%1h", m[4*t +: 4])};
    return s;
  endfunction

  task automatic check_map(input int index, input int ev, input bit own_ok,
                           input logic [7:0] missing, input bit at_deadline,
                           input string what);
    logic [95:0] want;
    logic [15:0] status;
    bit          ok;
    want   = reference_map(own_ok, missing, cfg.neighbor_absent);
    status = {4'b0, cfg.window_5x5, at_deadline, missing, 1'b0, !own_ok};
    if (plant && index == 0) want[4*5 +: 4] = want[4*5 +: 4] ^ 4'b0100;
    ok = maps.size() > index;
    if (ok) begin
      ok = maps[index].slot == SLOT_BITS'(ev) && maps[index].entries == want &&
           maps[index].status[15:2] == status[15:2] && maps[index].status[0] == status[0];
      if (!ok)
        $display("        map %s status %h, want %s status %h", map_text(maps[index].entries),
                 maps[index].status, map_text(want), status);
    end
    check(ok, what);
  endtask

  task automatic check_prims(input int ev, input bit missing, input string what);
    bit ok;
    ok = prim_done[SLOT_BITS'(ev)] && prim_missing[SLOT_BITS'(ev)] == missing;
    for (int t = 0; t < TOWERS && ok && !missing; t++) begin
      @(posedge clk);
      prim_rd_slot  <= SLOT_BITS'(ev);
      prim_rd_tower <= 5'(t);
      @(posedge clk);
      @(posedge clk);
      if (prim_rd_data !== tower_word(ev, t)) ok = 1'b0;
    end
    check(ok, what);
  endtask

  function automatic time since_accept(input int ev, input time t);
    return t - accepted_at[ev];
  endfunction

  function automatic real in_us(input time t);
    return real'(t) / 1.0e6;
  endfunction

  // signed, so that a difference of two times may be negative
  function automatic int in_cycles(input longint t);
    return int'(t / longint'(CYCLE));
  endfunction

  // every counter of the unit zero but those named in the mask
  function automatic bit counters_quiet(input logic [20:0] except);
    for (int c = 0; c < 21; c++) if (!except[c] && counters[c] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit offsets_empty();
    for (int l = 0; l < 4; l++)
      if (offset_least[l] != 16'h7FFF || offset_greatest[l] != 16'h8000) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Cases of release 1.1, in the formats of release 1.2
  // ==========================================================================
  // Inputs go out at fixed times after the accept, well apart from both
  // deadlines: flags at 0.5 us, east and west at 1.6 us, north and south
  // at 2.4 us. Every message is over by 3.2 us, the relay deadline is 4.9 us
  // and the map deadline 6.0 us.
  task automatic run_event(input int ev, input inputs_t in);
    fork
      begin
        wait_us(0.5);
        post_flag_lane(ev, in);
      end
      begin
        wait_us(1.6);
        post_east_west(ev, in);
      end
      begin
        wait_us(2.4);
        post_north_south(ev, in);
      end
    join_none
    accept(ev);
  endtask

  // The end word of the last neighbor message leaves its source one word
  // after it is taken. The map may follow by the receive count of release
  // 1.1 (48 bits) and 12 cycles to make it, with 4 cycles for the source's
  // serializer.
  localparam int MAP_AFTER_INPUT = 40;

  task automatic case_nominal();
    inputs_t in;
    time     last_end;
    int      latency;
    $display("case nominal");
    resync();
    random_truth(1, 20);
    in = all_inputs();
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1 && maps[0].status[10] == 0 &&
          since_accept(0, maps[0].made) < 3.6e6, "map made before the deadline");
    check_map(0, 0, 1, 8'h00, 0, "map, all inputs present");
    last_end = 0;
    for (int s = 1; s < 5; s++) if (source_end[s] > last_end) last_end = source_end[s];
    latency = maps.size() > 0 ? in_cycles(maps[0].made - last_end) - WORD_CYCLES : -1;
    check(latency >= 0 && latency <= MAP_AFTER_INPUT,
          $sformatf("map %0d cycles after the last message left its source, %0d allowed",
                    latency, MAP_AFTER_INPUT));
    wait_us(3.0);
    for (int l = 0; l < 4; l++)
      check_sent(l, 0, 0, 1, 1, 1, $sformatf("message out on lane %0d", l));
    check(event_out[LINK_N].size() == 1 && since_accept(0, event_out[LINK_N][0].ended) < 4.0e6,
          "north message sent once the corners are in");
    wait_us(8.0);
    check_prims(0, 0, "primitives present and stored");
    check(counters[0] == 1 && counters[1] == 6 && counters[2] == 4 && counters[3] == 0 &&
          counters[6] == 1 && counters[8] == 0 && counters[12] == 4,
          "counters of a clean event");
    check(counters[16] == 0 && counters[17] == 0 && counters[18] == 0 && counters[19] == 0 &&
          counters[20] == 0, "no configuration or offset counter while running");
  endtask

  task automatic case_missing_corner(input bit window_5x5);
    inputs_t in;
    $display("case missing_corner, %s", window_5x5 ? "5 x 5" : "3 x 3");
    resync();
    cfg.window_5x5 = window_5x5;
    random_truth(2, 10);
    in = all_inputs();
    in.valid[PART_NE] = 1'b0;
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1 && maps[0].status[10] == 0,
          "map made early, the corner known missing by its valid bit");
    check_map(0, 0, 1, 8'(1 << PART_NE), 0, "only the towers that reach NE forced");
    cfg.window_5x5 = 1'b0;
  endtask

  task automatic case_missing_own_flags();
    inputs_t in;
    $display("case missing_own_flags");
    resync();
    random_truth(3, 10);

    // never sent: map and relays wait for their deadlines
    in = all_inputs();
    in.flags_sent = 0;
    run_event(0, in);
    wait_us(6.5);
    check(maps.size() == 1 && maps[0].status[10] == 1 &&
          since_accept(0, maps[0].made) >= MAP_LIMIT * CYCLE, "map made at the deadline");
    check_map(0, 0, 0, 8'h00, 1, "all 24 towers forced");
    wait_us(1.0);
    for (int l = 0; l < 4; l++)
      check_sent(l, 0, 0, 0, 1, 1, $sformatf("message on lane %0d with own flags invalid", l));
    check(event_out[LINK_E].size() == 1 &&
          since_accept(0, event_out[LINK_E][0].ended) >= RELAY_LIMIT * CYCLE,
          "east message at the relay deadline");
    check(counters[7] == 1 && counters[9] == 1 && counters[13] == 4,
          $sformatf("deadline, own-missing and late-relay counters (%0d %0d %0d)", counters[7],
                    counters[9], counters[13]));

    // bad: known missing, so the map does not wait
    in = all_inputs();
    in.flags_bad = 1;
    run_event(1, in);
    wait_us(4.0);
    check(maps.size() == 2 && maps[1].status[10] == 0,
          "bad flags message: map made before the deadline");
    check_map(1, 1, 0, 8'h00, 0, "all 24 towers forced");
    check(counters[3] == 1, "bad message counted");
    wait_us(4.0);
  endtask

  task automatic case_lost_side(input bit window_5x5);
    inputs_t in;
    $display("case lost_side, %s", window_5x5 ? "5 x 5" : "3 x 3");
    resync();
    cfg.window_5x5 = window_5x5;
    random_truth(4, 0);
    in = all_inputs();
    in.east_damage = EW_WORDS + 1;
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1 && maps[0].status[10] == 0, "east message bad: map made early");
    check_map(0, 0, 1, 8'(1 << PART_E), 0,
              window_5x5 ? "columns 4 and 5 forced, columns 2 to 5 marked"
                         : "column 5 forced, columns 4 and 5 marked");
    if (maps.size() > 0) begin
      int forced = 0, marked = 0;
      for (int t = 0; t < TOWERS; t++) begin
        forced += maps[0].entries[4*t + 3];
        marked += maps[0].entries[4*t + 2];
      end
      check(forced == (window_5x5 ? 8 : 4) && marked == (window_5x5 ? 16 : 8),
            $sformatf("%0d forced, %0d marked", forced, marked));
    end
    wait_us(3.0);
    check_sent(LINK_N, 0, 0, 1, 1, 0, "north message relays the east corner invalid");
    check(counters[3] == 1, "bad CRC-16 counted");
    cfg.window_5x5 = 1'b0;
  endtask

  task automatic case_dead_west();
    inputs_t in;
    $display("case dead_west_relay, accepts 3 BX apart");
    kill_lane(LINK_W);
    wait_us(2.0);
    resync();
    random_truth(5, 10);
    check(!neighbor_locked[LINK_W], "west lane unlocked");
    in = all_inputs();
    in.west_sent = 0;
    run_event(0, in);
    #(3 * BX - 2 * CYCLE);
    run_event(1, in);
    wait_us(4.5);
    for (int e = 0; e < 2; e++) begin
      check_map(e, e, 1, 8'(1 << PART_W), 0, $sformatf("event %0d: column 0 forced", e));
      check(event_out[LINK_N].size() > e && event_out[LINK_S].size() > e &&
            since_accept(e, event_out[LINK_N][e].ended) < RELAY_LIMIT * CYCLE &&
            since_accept(e, event_out[LINK_S][e].ended) < RELAY_LIMIT * CYCLE,
            $sformatf("event %0d: north and south out before the relay deadline", e));
      check_sent(LINK_N, e, e, 1, 0, 1, $sformatf("event %0d: west corner sent invalid", e));
    end
    check(counters[13] == 0, "no message waited for the relay deadline");
    revive_lane(LINK_W);
  endtask

  // Accepts at 0, 34 and 37 BX. The flag lane carries each event's flags
  // after an assumed 1.0 us, and six primitives messages, a waiting flags
  // message going first. The neighbors' flags end when ours do, and they
  // send east and west 0.1 us later and north and south 0.68 us after that.
  task automatic burst_event(input int ev, input time at, input inputs_t in);
    fork
      begin
        #(at);
        accept(ev);
        wait_us(1.0);
        post_flag_lane(ev, in);
      end
    join_none
  endtask

  task automatic burst_neighbors(input int ev, input time at, input inputs_t in);
    fork
      begin
        #(at);
        post_east_west(ev, in);
        #(0.68e6);
        post_north_south(ev, in);
      end
    join_none
  endtask

  task automatic case_burst();
    inputs_t in;
    int      bx [3] = '{0, 34, 37};
    time     ends [3] = '{1.83e6, 3.41e6, 4.24e6};
    $display("case burst_0_34_37");
    resync();
    random_truth(6, 15);
    in = all_inputs();
    for (int e = 0; e < 3; e++) begin
      burst_event(e, bx[e] * BX, in);
      burst_neighbors(e, ends[e] + 0.1e6, in);
    end
    wait_us(7.0);
    check(maps.size() == 3, "three maps");
    for (int e = 0; e < 3 && e < maps.size(); e++) begin
      check(maps[e].status[10] == 0 && since_accept(e, maps[e].made) < 6.0e6,
            $sformatf("event %0d: map at %0.2f us, before the deadline", e,
                      in_us(since_accept(e, maps[e].made))));
      check_map(e, e, 1, 8'h00, 0, $sformatf("event %0d: no forced tower", e));
    end
    check(counters[8] == 0 && counters[13] == 0, "no forced event, no relay at the deadline");
    wait_us(12.0);
    for (int e = 0; e < 3; e++)
      check_prims(e, 0, $sformatf("event %0d: primitives present", e));
  endtask

  task automatic case_stale_and_late();
    inputs_t in;
    $display("case stale_and_late");
    resync();
    random_truth(7, 10);
    in = all_inputs();
    in.south_sent = 0;
    run_event(0, in);
    wait_us(0.3);
    post_ew(LINK_E, 555, columns(COLS), 1, -1);
    wait_us(6.0);
    check(counters[4] == 1, "stale tag dropped and counted");
    check(maps.size() == 1 && maps[0].status[10] == 1, "map made at the deadline, south missing");
    check_map(0, 0, 1, 8'((1 << PART_S) | (1 << PART_SE) | (1 << PART_SW)), 1,
              "south part and its corners forced");
    post_ns(LINK_S, 0, rows_of(-2), corner(-2, -2), corner(-2, COLS), 3'b111, -1);
    post_ew(LINK_W, 0, columns(-2), 1, -1);
    wait_us(2.0);
    check(counters[5] == 2 && maps.size() == 1,
          "messages for an event already finalized dropped and counted");
  endtask

  // The model's counterexample: a second message for one event on one lane.
  task automatic case_duplicate();
    inputs_t in;
    $display("case duplicate message");
    resync();
    random_truth(8, 10);
    in = all_inputs();
    in.east_sent = 0;
    run_event(0, in);
    wait_us(1.6);
    post_ew(LINK_E, 0, columns(COLS), 1, -1);
    post_ew(LINK_E, 0, 24'hFFFFFF, 1, -1);
    wait_us(2.5);
    check(counters[5] == 1, "second message dropped as late");
    check_map(0, 0, 1, 8'h00, 0, "map uses the first message");
    wait_us(4.0);
  endtask

  task automatic case_prims_bad();
    inputs_t in;
    $display("case primitives bad");
    resync();
    random_truth(9, 10);
    in = all_inputs();
    in.prims_bad = 2;
    run_event(0, in);
    wait_us(12.0);
    check(prim_done[0] && prim_missing[0], "one bad primitives message: event missing");
    check(counters[11] == 1, "counted");
  endtask

  // A message of neither length on the flag lane counts against the own
  // flags and the primitives of the oldest event. The primitives sent after
  // it for that event are late.
  task automatic case_flag_lane_short();
    inputs_t in;
    $display("case short message on the flag lane");
    resync();
    random_truth(11, 10);
    in = all_inputs();
    in.flags_sent = 0;
    fork
      begin
        wait_us(0.4);
        post32(0, {tag_of(MSG_FLAGS, 0), 16'h1234, 16'h5678}, 1'b1, 1'b0);
      end
    join_none
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1 && maps[0].status[10] == 0,
          "short flag-lane message: map made before the deadline");
    check_map(0, 0, 0, 8'h00, 0, "short flag-lane message: all 24 towers forced");
    wait_us(8.0);
    check(prim_done[0] && prim_missing[0], "short flag-lane message: primitives missing");
    check(counters[3] == 1 && counters[1] == 0, "one bad message, no primitives taken");
  endtask

  // A resync while two events are in flight. Their remaining messages are
  // dropped as stale, and a new event 0 after the quiet time is served as
  // if nothing had happened.
  task automatic case_resync();
    inputs_t in;
    int      east_before;
    $display("case resync with events in flight");
    resync();
    random_truth(10, 10);
    in = all_inputs();
    run_event(0, in);
    wait_us(0.3);
    run_event(1, in);
    wait_us(1.5);
    flush_sources();
    resync();
    wait_us(10.0);
    check(maps.size() == 0, "no map for the events cleared by the resync");
    check(counters[4] >= 4 && counters[0] == 0 && counters[2] == 0,
          $sformatf("messages of the cleared events dropped as stale (%0d)", counters[4]));
    random_truth(11, 10);
    east_before = event_out[LINK_E].size();
    run_event(0, in);
    wait_us(7.0);
    check_map(0, 0, 1, 8'h00, 0, "new event 0 after the resync");
    check(event_out[LINK_E].size() == east_before + 1, "one east message for the new event");
    if (event_out[LINK_E].size() == east_before + 1)
      check_sent(LINK_E, east_before, 0, 1, 1, 1, "east message of the new event 0");
    wait_us(6.0);
    check_prims(0, 0, "primitives of the new event 0");
  endtask

  // Sixteen events go round the event ring, then the west lane dies. The
  // reused entries must not keep the west part of the events before them.
  task automatic case_ring_wrap();
    inputs_t in;
    int      clean = 0;
    $display("case event ring wrap, then west lane lost");
    resync();
    random_truth(12, 5);
    in = all_inputs();
    for (int e = 0; e < 16; e++) begin
      run_event(e, in);
      wait_us(4.0);
    end
    wait_us(3.0);
    for (int e = 0; e < 16 && e < maps.size(); e++)
      if (maps[e].status[9:0] == '0) clean++;
    check(maps.size() == 16 && clean == 16, $sformatf("%0d clean maps of 16", clean));
    kill_lane(LINK_W);
    wait_us(2.0);
    in.west_sent = 0;
    for (int e = 16; e < 18; e++) begin
      run_event(e, in);
      wait_us(4.0);
    end
    wait_us(3.0);
    for (int e = 16; e < 18; e++)
      check_map(e, e, 1, 8'(1 << PART_W), 0, $sformatf("event %0d: west part missing", e));
    revive_lane(LINK_W);
  endtask

  // Every input is decided at the accept when all input lanes are down, yet
  // the map must wait 32 cycles so the readout has recorded the reservation.
  task automatic case_early_map();
    $display("case every input decided at the accept");
    resync();
    unlock_allowed = 9'h10F;
    source_dead = '1;
    wait_us(20.0);
    check(!flag_locked && neighbor_locked == '0, "input lanes down");
    accept(0);
    wait_us(8.0);
    check(maps.size() == 1, $sformatf("one map, %0d seen", maps.size()));
    if (maps.size() == 1)
      check(maps[0].made - accepted_at[0] >= 32 * CYCLE,
            $sformatf("map %0d cycles after the accept, at least 32",
                      in_cycles(maps[0].made - accepted_at[0])));
    source_dead = '0;
    wait_locked(4'b1111);
    wait_cycles(4);
    unlock_allowed = '0;
  endtask

  // Classes come from a copy of the table in distributed RAM. This table
  // uses code 3 for flag 2, makes flag 4 low and flag 5 high, so a wrong
  // entry or address in the copy changes the map.
  task automatic case_class_table();
    inputs_t in;
    $display("case class table with code 3, SW missing");
    resync();
    cfg.class_table = 16'h1874;
    random_truth(8, 30);
    in = all_inputs();
    in.valid[PART_SW] = 1'b0;
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1, "map made under the changed table");
    check_map(0, 0, 1, 8'(1 << PART_SW), 0, "map under the changed table");
    cfg.class_table = DEFAULT_CLASS_TABLE;
  endtask

  // The north message is the last input, the south one going with east and
  // west, and the map deadline is swept across the cycle in which the north
  // message decides the map. That cycle is found first as the lowest
  // MAP_DEADLINE that still gives the map on its inputs. Each round starts
  // with a resync one cycle later than the round before, which moves the
  // deadline scan against the lanes. Wherever the deadline falls, the map
  // must hold either the north part of its own event or the north part
  // forced. Each event has its own flags, so a store entry read before it
  // is written shows as a wrong map.
  task automatic post_south_early(input int ev);
    fork
      begin
        wait_us(1.6);
        post_ns(LINK_S, ev, rows_of(-2), corner(-2, -2), corner(-2, COLS), 3'b111, -1);
      end
    join_none
  endtask

  task automatic case_deadline_tie();
    inputs_t    in;
    int         low, high, middle, limit, good = 0, early = 0, forced = 0;
    logic [7:0] north_parts;
    $display("case map deadline swept across the north message");
    north_parts = 8'((1 << PART_N) | (1 << PART_NE) | (1 << PART_NW));
    in = all_inputs();
    in.south_sent = 0;
    low  = 300;
    high = MAP_LIMIT;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      resync();
      random_truth(20, 20);
      cfg.map_deadline = 16'(middle);
      post_south_early(0);
      run_event(0, in);
      wait_us(real'(middle) * CYCLE / 1.0e6 + 1.0);
      if (maps.size() == 1 && maps[0].status[10] == 0) high = middle;
      else                                            low  = middle;
      wait_us(2.0);
    end
    $display("        lowest MAP_DEADLINE with the map on its inputs: %0d cycles", high);
    for (int round = 0; round < 4; round++) begin
      repeat (round + 1) @(posedge clk);
      resync();
      for (int e = 0; e < 10; e++) begin
        random_truth(21 + 10 * round + e, 20);
        limit = high - 6 + e;
        cfg.map_deadline = 16'(limit);
        post_south_early(e);
        run_event(e, in);
        wait_us(real'(limit) * CYCLE / 1.0e6 + 1.0);
        if (maps.size() == e + 1) begin
          logic [95:0] all_in, north_out;
          all_in    = reference_map(1'b1, 8'h00, cfg.neighbor_absent);
          north_out = reference_map(1'b1, north_parts, cfg.neighbor_absent);
          if (maps[e].slot == SLOT_BITS'(e) && maps[e].status[10] == 0 &&
              maps[e].status[9:2] == 8'h00 && maps[e].entries == all_in) begin
            good++;
            early++;
          end else if (maps[e].slot == SLOT_BITS'(e) && maps[e].status[10] == 1 &&
                       maps[e].status[9:2] == north_parts && maps[e].entries == north_out) begin
            good++;
            forced++;
          end else begin
            $display("        round %0d, deadline %0d: map %s status %h", round, limit,
                     map_text(maps[e].entries), maps[e].status);
          end
        end
        wait_us(2.0);
      end
    end
    check(good == 40, $sformatf("%0d of 40 maps hold their own north part or force it", good));
    check(early > 0 && forced > 0,
          $sformatf("%0d maps made on the inputs, %0d at the deadline", early, forced));
    cfg.map_deadline = 16'(MAP_LIMIT);
    wait_us(10.0);
  endtask

  // The same sweep for the relay deadline across the own flags. Each east
  // and west message must carry the flags of its own event or none. The
  // north and south messages go whole at that deadline, since the side
  // messages come later, with their own rows valid or invalid in the same
  // way and both corners invalid.
  function automatic bit own_or_none(input int lane, input int index, input int ev,
                                     output bit valid);
    bit as_valid, as_invalid;
    as_valid   = sent_as(lane, index, ev, 1'b1, 1'b0, 1'b0);
    as_invalid = sent_as(lane, index, ev, 1'b0, 1'b0, 1'b0);
    valid = as_valid;
    return as_valid || as_invalid;
  endfunction

  task automatic case_relay_tie();
    inputs_t in;
    int      low, high, middle, limit, good = 0, valid = 0, invalid = 0, relayed = 0;
    $display("case relay deadline swept across the own flags");
    in = all_inputs();
    low  = 50;
    high = RELAY_LIMIT;
    while (high - low > 1) begin
      bit carried;
      middle = (low + high) / 2;
      resync();
      random_truth(60, 20);
      cfg.relay_deadline = 16'(middle);
      run_event(0, in);
      wait_us(7.0);
      carried = sent_as(LINK_E, 0, 0, 1'b1, 1'b1, 1'b1) && sent_as(LINK_W, 0, 0, 1'b1, 1'b1, 1'b1);
      if (carried) high = middle;
      else         low  = middle;
    end
    $display("        lowest RELAY_DEADLINE with the own flags sent: %0d cycles", high);
    for (int round = 0; round < 4; round++) begin
      repeat (round + 1) @(posedge clk);
      resync();
      for (int e = 0; e < 10; e++) begin
        random_truth(61 + 10 * round + e, 20);
        limit = high - 6 + e;
        cfg.relay_deadline = 16'(limit);
        run_event(e, in);
        wait_us(7.0);
        for (int l = LINK_E; l <= LINK_W; l += LINK_W - LINK_E) begin
          bit as_valid, as_invalid;
          as_valid   = sent_as(l, e, e, 1'b1, 1'b1, 1'b1);
          as_invalid = sent_as(l, e, e, 1'b0, 1'b1, 1'b1);
          if (as_valid || as_invalid) good++;
          else $display("        round %0d, relay deadline %0d: lane %0d message wrong", round,
                        limit, l);
          valid   += as_valid;
          invalid += as_invalid;
        end
        for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N) begin
          bit rows_valid;
          if (own_or_none(l, e, e, rows_valid)) relayed++;
          else $display("        round %0d, relay deadline %0d: lane %0d message wrong", round,
                        limit, l);
        end
      end
    end
    check(good == 80, $sformatf("%0d of 80 east and west messages carry their own flags or none",
                                good));
    check(valid > 0 && invalid > 0,
          $sformatf("%0d sent with the flags, %0d at the deadline without", valid, invalid));
    check(relayed == 80,
          $sformatf("%0d of 80 north and south messages with own rows or none, corners invalid",
                    relayed));
    cfg.relay_deadline = 16'(RELAY_LIMIT);
    wait_us(10.0);
  endtask

  // ==========================================================================
  // Values after a core reset
  // ==========================================================================
  task automatic check_reset_values(input string when);
    check(config_status == 32'h0 && !config_error,
          $sformatf("%s: CONFIG_STATUS 0x%08h, no configuration error", when, config_status));
    check(offsets_empty() && offset_late == 4'h0,
          $sformatf("%s: offset ranges empty (lane 0 0x%04h to 0x%04h), no late lane", when,
                    offset_least[0], offset_greatest[0]));
  endtask

  // ==========================================================================
  // Own configuration messages
  // ==========================================================================
  function automatic bit config_as(input seen_t m, input config_msg_t want);
    bit ok;
    ok = m.good && m.count == CONFIG_WORDS + 2;
    for (int k = 0; k <= CONFIG_WORDS && ok; k++)
      if (m.words[k] !== config_word(want, k)) ok = 1'b0;
    return ok;
  endfunction

  // cycles from a reference time to a configuration message, off the
  // nearest multiple of the interval
  function automatic int off_interval(input time reference, input time at);
    int cycles;
    cycles = in_cycles(at - reference + CYCLE / 2);
    return cycles - INTERVAL * ((cycles + INTERVAL / 2) / INTERVAL);
  endfunction

  // latest configuration message of a lane started before a time, -1 none
  function automatic int config_before(input int lane, input time at);
    int found = -1;
    foreach (config_out[lane][k]) if (config_out[lane][k].started < at) found = k;
    return found;
  endfunction

  task automatic wait_config_tag(input int lane);
    time earlier;
    int  waited = 0;
    earlier = config_tag_at[lane];
    while (config_tag_at[lane] == earlier && waited < 3 * INTERVAL) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // A stopped board sends one configuration message on each output every
  // 1,024 core cycles, with the settings it holds when the message opens.
  // The word grid of an output moves a start by up to one word.
  task automatic case_config_sent();
    time         first, change, stopped, released, during;
    int          spread, count_ok, fields_ok, late_start, previous;
    config_msg_t earlier [4];
    inputs_t     in;
    $display("case own configuration messages");
    set_run(1'b0, 1'b0);
    cfg.map_deadline    = 16'd700;
    cfg.relay_deadline  = 16'd571;
    cfg.class_table     = 16'h6A54;
    cfg.window_5x5      = 1'b1;
    cfg.neighbor_absent = 8'((1 << PART_E) | (1 << PART_S) | (1 << PART_NE) | (1 << PART_SW));
    wait_us(10.0);
    clear_records();
    wait_config_tag(LINK_N);
    wait_us(1.0);
    check(config_out[LINK_N].size() == 1, "a configuration message seen on the north output");
    first = config_out[LINK_N].size() > 0 ? config_out[LINK_N][0].started : $time;

    // four intervals counted from the middle of one
    wait_cycles(INTERVAL / 2 - in_cycles($time - first));
    clear_records();
    wait_cycles(4 * INTERVAL);
    count_ok  = 0;
    fields_ok = 0;
    spread    = 0;
    for (int l = 0; l < 4; l++) begin
      if (config_out[l].size() == 4) count_ok++;
      foreach (config_out[l][k]) begin
        int off;
        if (config_as(config_out[l][k], own_config(l))) fields_ok++;
        else $display("        lane %0d: %s", l, message_text(config_out[l][k]));
        off = off_interval(first, config_out[l][k].started);
        if (off < 0) off = -off;
        if (off > spread) spread = off;
      end
    end
    check(count_ok == 4, "four messages on each output in four intervals");
    check(fields_ok == 16,
          $sformatf("%0d of 16 messages with the settings and absent bits of their output",
                    fields_ok));
    check(spread <= WORD_CYCLES,
          $sformatf("starts within %0d cycles of the 1,024-cycle interval, a word allowed",
                    spread));
    check(counters[19] == 16, $sformatf("configuration messages sent counted (%0d)",
                                        counters[19]));
    check(event_out[0].size() + event_out[1].size() + event_out[2].size() +
          event_out[3].size() == 0, "no event message while stopped");

    // new settings in the middle of an interval go into the next message
    @(negedge clk);
    cfg.map_deadline    = 16'd701;
    cfg.class_table     = 16'h9A50;
    cfg.window_5x5      = 1'b0;
    cfg.neighbor_absent = 8'((1 << PART_N) | (1 << PART_W) | (1 << PART_NW) | (1 << PART_SE));
    clear_records();
    wait_cycles(INTERVAL);
    fields_ok = 0;
    for (int l = 0; l < 4; l++)
      if (config_out[l].size() == 1 && config_as(config_out[l][0], own_config(l))) fields_ok++;
    check(fields_ok == 4, "a settings change shows in the next message of every output");

    // a change while a message is on the lane waits for the next one
    for (int l = 0; l < 4; l++) earlier[l] = own_config(l);
    clear_records();
    wait_config_tag(LINK_N);
    @(negedge clk);
    change = $time;
    cfg.map_deadline = 16'd702;
    wait_cycles(INTERVAL + 100);
    fields_ok = 0;
    for (int l = 0; l < 4; l++) begin
      int k;
      k = config_before(l, change);
      if (k >= 0 && config_as(config_out[l][k], earlier[l]) && config_out[l].size() > k + 1 &&
          config_as(config_out[l][k + 1], own_config(l)))
        fields_ok++;
      else if (k < 0 && config_out[l].size() > 0 && config_as(config_out[l][0], own_config(l)))
        fields_ok++;
    end
    check(fields_ok == 4, "a change during a message leaves it, the next one carries it");

    // none while running; the due flags are cleared, the interval runs on
    wait_cycles(INTERVAL / 2 - (in_cycles($time - first) % INTERVAL) + INTERVAL);
    set_run(1'b1, 1'b1);
    stopped = $time;
    previous = counters[19];
    clear_records();
    wait_cycles(3 * INTERVAL);
    late_start = 0;
    for (int l = 0; l < 4; l++)
      foreach (config_out[l][k]) if (config_out[l][k].started > stopped + 50 * CYCLE) late_start++;
    check(late_start == 0 && counters[19] <= 4,
          $sformatf("no configuration message starts while running (%0d started, %0d counted)",
                    late_start, counters[19]));
    set_run(1'b1, 1'b0);
    released = $time;
    clear_records();
    wait_cycles(INTERVAL + 100);
    check(config_out[LINK_N].size() == 1 &&
          config_out[LINK_N][0].started > released + 100 * CYCLE,
          "waiting for resync: the first message waits for the interval");
    if (config_out[LINK_N].size() > 0) begin
      int off;
      off = off_interval(first, config_out[LINK_N][0].started);
      check(off >= -WORD_CYCLES && off <= WORD_CYCLES,
            $sformatf("the interval ran on while running (%0d cycles off)", off));
    end

    // an event that comes while a configuration message is on the lane
    // waits for its end on every output
    @(negedge clk);
    default_config();
    cfg.run_enable = 1'b1;
    random_truth(13, 20);
    in = all_inputs();
    clear_records();
    wait_config_tag(LINK_N);
    @(negedge clk);
    running = 1'b1;
    during  = $time;
    run_event(0, in);
    wait_us(8.0);
    check_map(0, 0, 1, 8'h00, 0, "map of an event opened behind a configuration message");
    for (int l = 0; l < 4; l++) begin
      int k;
      k = config_before(l, during);
      check_sent(l, 0, 0, 1, 1, 1, $sformatf("lane %0d: event message complete", l));
      check(k >= 0 && event_out[l].size() > 0 &&
            event_out[l][0].started > config_out[l][k].ended,
            $sformatf("lane %0d: event message after the configuration message", l));
    end
    wait_us(6.0);
    set_run(1'b0, 1'b0);
    default_config();
  endtask

  // ==========================================================================
  // Configuration agreement
  // ==========================================================================
  // The live state is reported while run enable is clear. A message takes
  // 0.75 us on the lane, so each step waits 1.5 us.
  task automatic send_and_wait(input int lane, input config_msg_t m);
    post_config(lane, m);
    wait_us(1.5);
  endtask

  task automatic case_config_fields();
    config_msg_t m;
    $display("case configuration agreement, each field");
    set_run(1'b0, 1'b0);
    clear_records();
    for (int l = 0; l < 4; l++) check_status(l, STATE_NONE, "none seen");
    for (int l = 0; l < 4; l++) post_config(l, agreeing(l));
    wait_us(1.5);
    for (int l = 0; l < 4; l++) check_status(l, STATE_AGREED, "agreed");
    check(counters[18] == 4 && counters[3] == 0, "four good configuration messages counted");

    // one field at a time
    m = agreeing(LINK_N);
    m.version = CONFIG_FORMAT + 12'd1;
    send_and_wait(LINK_N, m);
    check_status(LINK_N, differs(FIELD_VERSION), "format version differs");
    m = agreeing(LINK_E);
    m.map_deadline = cfg.map_deadline + 16'd1;
    send_and_wait(LINK_E, m);
    check_status(LINK_E, differs(FIELD_MAP), "MAP_DEADLINE differs");
    m = agreeing(LINK_S);
    m.relay_deadline = cfg.relay_deadline - 16'd1;
    send_and_wait(LINK_S, m);
    check_status(LINK_S, differs(FIELD_RELAY), "RELAY_DEADLINE differs");
    m = agreeing(LINK_W);
    m.window = !cfg.window_5x5;
    send_and_wait(LINK_W, m);
    check_status(LINK_W, differs(FIELD_WINDOW), "WINDOW differs");
    m = agreeing(LINK_N);
    m.class_table = cfg.class_table ^ 16'h0100;
    send_and_wait(LINK_N, m);
    check_status(LINK_N, differs(FIELD_CLASS), "CLASS_TABLE differs");
    for (int l = 0; l < 4; l++) post_config(l, agreeing(l));
    wait_us(1.5);
    for (int l = 0; l < 4; l++) check_status(l, STATE_AGREED, "agreed again");

    // every field at once
    m = agreeing(LINK_W);
    m.version        = 12'h000;
    m.map_deadline   = 16'd1;
    m.relay_deadline = 16'd2;
    m.class_table    = ~cfg.class_table;
    m.window         = !cfg.window_5x5;
    m.near           = 1'b1;
    send_and_wait(LINK_W, m);
    check_status(LINK_W, 8'hFE, "every field differs");
    send_and_wait(LINK_W, agreeing(LINK_W));

    // absence: the sender's near part
    m = agreeing(LINK_E);
    m.near = 1'b1;
    send_and_wait(LINK_E, m);
    check_status(LINK_E, differs(FIELD_ABSENCE), "sender has this board absent");
    send_and_wait(LINK_E, agreeing(LINK_E));

    // absence: this board's part of the lane, compared with the settings of
    // the current cycle
    @(negedge clk);
    cfg.neighbor_absent[PART_E] = 1'b1;
    wait_cycles(4);
    check_status(LINK_E, differs(FIELD_ABSENCE), "own east part absent");
    @(negedge clk);
    cfg.neighbor_absent[PART_E] = 1'b0;
    wait_cycles(4);
    check_status(LINK_E, STATE_AGREED, "own east part present again");

    // absence: the corners relayed through the north neighbor
    @(negedge clk);
    cfg.neighbor_absent[PART_NW] = 1'b1;
    cfg.neighbor_absent[PART_NE] = 1'b1;
    wait_cycles(4);
    check_status(LINK_N, differs(FIELD_ABSENCE), "own NW and NE absent, sender's present");
    m = agreeing(LINK_N);
    m.east = 1'b0;
    send_and_wait(LINK_N, m);
    check_status(LINK_N, differs(FIELD_ABSENCE), "sender's west absent, east present");
    send_and_wait(LINK_N, agreeing(LINK_N));
    check_status(LINK_N, STATE_AGREED, "sender's west and east absent as NW and NE");
    @(negedge clk);
    cfg.neighbor_absent[PART_NE] = 1'b0;
    wait_cycles(4);
    check_status(LINK_N, differs(FIELD_ABSENCE), "own NE present, sender's east absent");
    @(negedge clk);
    cfg.neighbor_absent[PART_NW] = 1'b0;
    wait_cycles(4);
    send_and_wait(LINK_N, agreeing(LINK_N));

    // absence: the corners relayed through the south neighbor
    @(negedge clk);
    cfg.neighbor_absent[PART_SW] = 1'b1;
    wait_cycles(4);
    check_status(LINK_S, differs(FIELD_ABSENCE), "own SW absent, sender's west present");
    send_and_wait(LINK_S, agreeing(LINK_S));
    check_status(LINK_S, STATE_AGREED, "sender's west absent as SW");
    @(negedge clk);
    cfg.neighbor_absent[PART_SE] = 1'b1;
    wait_cycles(4);
    check_status(LINK_S, differs(FIELD_ABSENCE), "own SE absent, sender's east present");
    send_and_wait(LINK_S, agreeing(LINK_S));
    check_status(LINK_S, STATE_AGREED, "sender's east absent as SE");
    @(negedge clk);
    cfg.neighbor_absent = '0;
    wait_cycles(4);
    check_status(LINK_S, differs(FIELD_ABSENCE), "own SW and SE present again");
    send_and_wait(LINK_S, agreeing(LINK_S));

    // the west and east bits are compared on the north and south lanes only
    m = agreeing(LINK_W);
    m.west = 1'b1;
    m.east = 1'b1;
    send_and_wait(LINK_W, m);
    check_status(LINK_W, STATE_AGREED, "west and east bits not compared on a side lane");
    send_and_wait(LINK_W, agreeing(LINK_W));

    // an own setting changed under the stored messages
    @(negedge clk);
    cfg.relay_deadline = cfg.relay_deadline + 16'd4;
    wait_cycles(4);
    for (int l = 0; l < 4; l++) check_status(l, differs(FIELD_RELAY), "own RELAY_DEADLINE changed");
    @(negedge clk);
    cfg.relay_deadline = 16'(RELAY_LIMIT);
    wait_cycles(4);
    for (int l = 0; l < 4; l++) check_status(l, STATE_AGREED, "own RELAY_DEADLINE back");
    check(!config_error && counters[17] == 0, "no configuration error while run enable is clear");
  endtask

  // Bad configuration messages are counted as bad and leave the stored one.
  task automatic case_config_bad();
    config_msg_t m;
    logic [15:0] p [$];
    $display("case bad configuration messages");
    clear_records();
    m = agreeing(LINK_N);
    m.map_deadline = cfg.map_deadline + 16'd8;
    post_config(LINK_N, m, CONFIG_WORDS + 1);
    wait_us(1.5);
    check_status(LINK_N, STATE_AGREED, "bad CRC-16: the stored message stays");
    post_config(LINK_N, m, 2);
    wait_us(1.5);
    check_status(LINK_N, STATE_AGREED, "a damaged payload word: the stored message stays");
    for (int k = 0; k <= CONFIG_WORDS; k++) p.push_back(config_word(m, k));
    p.push_back(16'h0000);
    post16(LINK_S + 1, p, -1);
    p = {config_word(m, 0), config_word(m, 1), config_word(m, 2), config_word(m, 3)};
    post16(LINK_W + 1, p, -1);
    wait_us(1.5);
    check_status(LINK_S, STATE_AGREED, "one word too long: the stored message stays");
    check_status(LINK_W, STATE_AGREED, "one word too short: the stored message stays");
    check(counters[3] == 4 && counters[18] == 0,
          $sformatf("four bad messages counted as bad (%0d), none as configuration (%0d)",
                    counters[3], counters[18]));
  endtask

  // Well-framed messages of release 1.1 on a side lane and on a north or
  // south lane: older release, not bad, and a configuration error once run
  // enable is set with the lane present.
  task automatic case_older_stopped();
    $display("case release 1.1 messages while stopped");
    set_run(1'b0, 1'b0);
    clear_records();
    random_truth(14, 20);
    post_old_ew(LINK_E, 5, columns(COLS));
    post_old_ns(LINK_N, 6, rows_of(ROWS), corner(ROWS, -2), corner(ROWS, COLS));
    wait_us(2.0);
    check_status(LINK_E, STATE_OLDER, "release 1.1 east or west message: older release");
    check_status(LINK_N, STATE_OLDER, "release 1.1 north or south message: older release");
    check_status(LINK_S, STATE_AGREED, "other lanes unchanged");
    check(counters[20] == 2 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0,
          $sformatf("counted as release 1.1 (%0d), not as bad, stale or late", counters[20]));
    check(!config_error && counters[17] == 0, "no configuration error while run enable is clear");

    // old types of another length are bad
    post32(LINK_S + 1, {tag_of(MSG_OLD_EW, 7), 16'h0001, 16'h0002, 16'h0003}, 1'b0, 1'b0);
    post32(LINK_W + 1, {tag_of(MSG_OLD_NS, 7), 16'h0001, 16'h0002, 16'h0003}, 1'b0, 1'b0);
    wait_us(2.0);
    check(counters[3] == 2 && counters[20] == 2, "old types of the wrong length counted as bad");
    check_status(LINK_S, STATE_AGREED, "south lane unchanged by a bad message");
    check_status(LINK_W, STATE_AGREED, "west lane unchanged by a bad message");

    // an older release outranks a good configuration message
    send_and_wait(LINK_E, agreeing(LINK_E));
    check_status(LINK_E, STATE_OLDER, "still older release after a good configuration message");

    // error with run enable set and a present lane
    set_run(1'b1, 1'b0);
    wait_cycles(ERROR_CYCLES);
    check(config_error && counters[17] == 1, "run enable set: configuration error raised, counted");
    set_run(1'b0, 1'b0);
    wait_cycles(4);
    check(!config_error, "run enable clear: configuration error gone");
    @(negedge clk);
    cfg.neighbor_absent = 8'((1 << PART_E) | (1 << PART_N) | (1 << PART_NE) | (1 << PART_NW));
    set_run(1'b1, 1'b0);
    wait_cycles(ERROR_CYCLES);
    check(!config_error, "both lanes not present: no configuration error");
    set_run(1'b0, 1'b0);
    @(negedge clk);
    cfg.neighbor_absent = 8'((1 << PART_N) | (1 << PART_NE));
    set_run(1'b1, 1'b0);
    wait_cycles(ERROR_CYCLES);
    check(config_error && counters[17] == 2, "north lane present by NW alone: error raised");
    set_run(1'b0, 1'b0);
    @(negedge clk);
    cfg.neighbor_absent = '0;

    // the lane unlocked while stopped forgets the older release
    kill_lane(LINK_E);
    kill_lane(LINK_N);
    wait_cycles(4);
    check_status(LINK_E, STATE_NONE, "unlocked while stopped: cleared");
    check_status(LINK_N, STATE_NONE, "unlocked while stopped: cleared");
    revive_lane(LINK_E);
    revive_lane(LINK_N);
    check_status(LINK_E, STATE_NONE, "locked again: none seen");
    send_and_wait(LINK_E, agreeing(LINK_E));
    send_and_wait(LINK_N, agreeing(LINK_N));
    check_status(LINK_E, STATE_AGREED, "agreed after the unlock");
  endtask

  // A difference seen with run enable set stays reported until run enable
  // is cleared (finding E4).
  task automatic case_config_latch();
    config_msg_t window_differs, class_differs;
    $display("case configuration state latched while run enable is set");
    set_run(1'b0, 1'b0);
    clear_records();
    window_differs = agreeing(LINK_W);
    window_differs.window = !cfg.window_5x5;
    class_differs = agreeing(LINK_W);
    class_differs.class_table = cfg.class_table ^ 16'h0003;
    set_run(1'b1, 1'b0);
    wait_cycles(4);
    check(!config_error, "run enable set, every lane agreed: no error");
    send_and_wait(LINK_W, window_differs);
    check_status(LINK_W, differs(FIELD_WINDOW), "waiting: WINDOW differs");
    check(config_error && counters[17] == 1, "configuration error raised and counted");
    send_and_wait(LINK_W, agreeing(LINK_W));
    check_status(LINK_W, differs(FIELD_WINDOW), "waiting: an agreeing message leaves it latched");
    check(config_error, "configuration error held");
    send_and_wait(LINK_W, window_differs);
    set_run(1'b1, 1'b1);
    send_and_wait(LINK_W, agreeing(LINK_W));
    check_status(LINK_W, differs(FIELD_WINDOW), "running: still latched");
    set_run(1'b0, 1'b0);
    wait_cycles(4);
    check_status(LINK_W, STATE_AGREED,
                 "run enable cleared: the message taken while running is reported");
    check(!config_error, "configuration error gone");

    // stopped, nothing is latched
    send_and_wait(LINK_W, class_differs);
    check_status(LINK_W, differs(FIELD_CLASS), "stopped: CLASS_TABLE differs");
    send_and_wait(LINK_W, agreeing(LINK_W));
    check_status(LINK_W, STATE_AGREED, "stopped: agreed again");

    // a difference already stored raises the error at run enable
    send_and_wait(LINK_W, window_differs);
    set_run(1'b1, 1'b0);
    wait_cycles(ERROR_CYCLES);
    check(config_error && counters[17] == 2, "run enable set over a stored difference: raised");
    set_run(1'b0, 1'b0);
    send_and_wait(LINK_W, agreeing(LINK_W));
  endtask

  // An unlock clears the stored message while stopped or waiting, and keeps
  // it while running, a latched difference included.
  task automatic case_unlock();
    config_msg_t m;
    $display("case lane unlock and the stored configuration");
    set_run(1'b0, 1'b0);
    clear_records();
    check_status(LINK_S, STATE_AGREED, "south agreed");
    kill_lane(LINK_S);
    wait_cycles(4);
    check_status(LINK_S, STATE_NONE, "stopped: unlock clears the stored message");
    revive_lane(LINK_S);
    check_status(LINK_S, STATE_NONE, "stopped: none seen after the relock");

    send_and_wait(LINK_S, agreeing(LINK_S));
    set_run(1'b1, 1'b0);
    kill_lane(LINK_S);
    wait_cycles(4);
    check_status(LINK_S, STATE_NONE, "waiting: unlock clears the stored message");
    revive_lane(LINK_S);
    set_run(1'b0, 1'b0);
    send_and_wait(LINK_S, agreeing(LINK_S));

    set_run(1'b1, 1'b1);
    kill_lane(LINK_E);
    wait_cycles(4);
    check_status(LINK_E, STATE_AGREED, "running: unlock keeps the stored message");
    revive_lane(LINK_E);
    check_status(LINK_E, STATE_AGREED, "running: agreed after the relock");

    // finding E4
    set_run(1'b0, 1'b0);
    m = agreeing(LINK_W);
    m.map_deadline = cfg.map_deadline - 16'd10;
    send_and_wait(LINK_W, m);
    set_run(1'b1, 1'b1);
    wait_cycles(4);
    check_status(LINK_W, differs(FIELD_MAP), "running: MAP_DEADLINE differs");
    check(config_error, "configuration error raised");
    kill_lane(LINK_W);
    wait_cycles(4);
    check_status(LINK_W, differs(FIELD_MAP), "running, lane unlocked: difference still reported");
    check(config_error, "configuration error held while unlocked");
    revive_lane(LINK_W);
    wait_us(2.0);
    check_status(LINK_W, differs(FIELD_MAP), "running, lane locked again: still reported");
    check(config_error, "configuration error held after the relock");
    set_run(1'b0, 1'b0);
    wait_cycles(4);
    check_status(LINK_W, differs(FIELD_MAP), "run enable cleared: the kept message still differs");
    check(!config_error, "no configuration error with run enable clear");
    kill_lane(LINK_W);
    wait_cycles(4);
    check_status(LINK_W, STATE_NONE, "stopped: unlock clears it");
    revive_lane(LINK_W);
    send_and_wait(LINK_W, agreeing(LINK_W));
    for (int l = 0; l < 4; l++) check_status(l, STATE_AGREED, "agreed before the run");
  endtask

  // ==========================================================================
  // Damaged and old messages during a run
  // ==========================================================================
  // A damaged word of any message kind fails its CRC-16, so the whole
  // message is bad and its parts are known missing at once.
  task automatic case_bad_crc16();
    inputs_t    in;
    logic [7:0] north, south;
    $display("case bad CRC-16 on each event message kind");
    resync();
    random_truth(15, 20);
    north = 8'((1 << PART_N) | (1 << PART_NE) | (1 << PART_NW));
    south = 8'((1 << PART_S) | (1 << PART_SE) | (1 << PART_SW));
    in = all_inputs();
    in.north_damage = 2;
    in.south_damage = 5;
    in.west_damage  = EW_WORDS + 1;
    run_event(0, in);
    wait_us(4.0);
    check(maps.size() == 1 && maps[0].status[10] == 0, "event 0: map made before the deadline");
    check_map(0, 0, 1, north | south | 8'(1 << PART_W), 0,
              "north own-row word, south corner word and west CRC damaged: parts missing");
    in = all_inputs();
    in.north_damage = 4;
    in.south_damage = 1;
    in.east_damage  = 1;
    run_event(1, in);
    wait_us(4.0);
    check(maps.size() == 2 && maps[1].status[10] == 0, "event 1: map made before the deadline");
    check_map(1, 1, 1, north | south | 8'(1 << PART_E), 0,
              "north corner word, south own-row word and east payload damaged: parts missing");
    check(counters[3] == 6 && counters[2] == 2 && counters[20] == 0,
          $sformatf("six bad messages (%0d), two taken (%0d)", counters[3], counters[2]));
    wait_us(6.0);
  endtask

  // Release 1.1 messages never enter the event order, so the part waits
  // for the map deadline.
  task automatic case_older_running();
    inputs_t in;
    $display("case release 1.1 messages during a run");

    // every lane agreed before the run, so that no state is latched
    set_run(1'b0, 1'b0);
    for (int l = 0; l < 4; l++) post_config(l, agreeing(l));
    wait_us(1.5);
    set_run(1'b1, 1'b1);
    resync();
    random_truth(16, 20);
    in = all_inputs();
    in.east_sent = 0;
    run_event(0, in);
    fork
      begin
        wait_us(1.6);
        post_old_ew(LINK_E, 0, columns(COLS));
      end
    join_none
    wait_us(7.0);
    check(maps.size() == 1 && maps[0].status[10] == 1, "east in release 1.1: map at the deadline");
    check_map(0, 0, 1, 8'(1 << PART_E), 1, "east part missing");
    in = all_inputs();
    in.north_sent = 0;
    run_event(1, in);
    fork
      begin
        wait_us(2.4);
        post_old_ns(LINK_N, 1, rows_of(ROWS), corner(ROWS, -2), corner(ROWS, COLS));
      end
    join_none
    wait_us(7.0);
    check(maps.size() == 2 && maps[1].status[10] == 1, "north in release 1.1: map at the deadline");
    check_map(1, 1, 1, 8'((1 << PART_N) | (1 << PART_NE) | (1 << PART_NW)), 1,
              "north part and its corners missing");
    check(counters[20] == 2 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0,
          $sformatf("two release 1.1 messages counted (%0d), none bad, stale or late",
                    counters[20]));
    check_status(LINK_E, STATE_OLDER, "older release reported");
    check_status(LINK_N, STATE_OLDER, "older release reported");
    check(config_error && counters[17] == 1, "configuration error raised once");
  endtask

  // A configuration message between two event messages of one lane is
  // stored and compared and touches no event.
  task automatic case_config_during_run();
    inputs_t in;
    $display("case configuration message between event messages");
    resync();
    random_truth(17, 20);
    in = all_inputs();
    in.east_sent = 0;
    run_event(0, in);
    fork
      begin
        wait_us(1.6);
        post_east(0, all_inputs());
        post_config(LINK_E, agreeing(LINK_E));
      end
    join_none
    wait_us(1.0);
    run_event(1, in);
    fork
      begin
        wait_us(1.6);
        post_east(1, all_inputs());
      end
    join_none
    wait_us(4.0);
    check_map(0, 0, 1, 8'h00, 0, "event 0 unaffected");
    check_map(1, 1, 1, 8'h00, 0, "event 1 unaffected");
    check(counters[2] == 8 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0,
          $sformatf("eight event messages taken (%0d), none bad, stale or late", counters[2]));
    check(counters[18] == 1, "configuration message counted");
    check_status(LINK_E, STATE_AGREED, "configuration message stored and compared");
    wait_us(8.0);
  endtask

  // ==========================================================================
  // Two-step north and south messages
  // ==========================================================================
  // word index of the first own-row word and of the first corner word
  localparam int OWN_WORD    = 1;
  localparam int CORNER_WORD = 1 + NS_OWN_WORDS;

  function automatic time word_at(input int lane, input int index, input int k);
    if (event_out[lane].size() <= index || event_out[lane][index].count <= k) return 0;
    return event_out[lane][index].at[k];
  endfunction

  function automatic int stalls_before(input int lane, input int index, input int k);
    if (event_out[lane].size() <= index || event_out[lane][index].count <= k) return -1;
    return event_out[lane][index].stalls[k];
  endfunction

  task automatic case_two_step();
    inputs_t in;
    int      in_order, deadline;
    time     east_end, west_end;
    $display("case two-step north and south messages");

    // Own flags missing: every body and both steps are due at the relay
    // deadline, in every cycle of the word grid. The east and west bodies
    // go first, and every north or south message goes in one release.
    resync();
    random_truth(18, 20);
    in = all_inputs();
    in.flags_sent = 0;
    in.east_sent  = 0;
    in.west_sent  = 0;
    in_order = 0;
    for (int e = 0; e < 10; e++) begin
      @(posedge clk iff source_ready[1]);
      repeat (e) @(posedge clk);
      run_event(e, in);
      wait_us(real'(RELAY_LIMIT) * CYCLE / 1.0e6 + 1.2);
      if (word_at(LINK_N, e, OWN_WORD) >= word_at(LINK_E, e, OWN_WORD) &&
          word_at(LINK_N, e, OWN_WORD) >= word_at(LINK_W, e, OWN_WORD) &&
          word_at(LINK_S, e, OWN_WORD) >= word_at(LINK_E, e, OWN_WORD) &&
          word_at(LINK_S, e, OWN_WORD) >= word_at(LINK_W, e, OWN_WORD) &&
          word_at(LINK_E, e, OWN_WORD) > 0 && word_at(LINK_W, e, OWN_WORD) > 0 &&
          stalls_before(LINK_N, e, CORNER_WORD) == 0 && stalls_before(LINK_S, e, CORNER_WORD) == 0)
        in_order++;
      else
        $display("        event %0d: first body words at %0t %0t %0t %0t", e,
                 word_at(LINK_N, e, OWN_WORD), word_at(LINK_E, e, OWN_WORD),
                 word_at(LINK_S, e, OWN_WORD), word_at(LINK_W, e, OWN_WORD));
      wait_us(1.0);
    end
    check(in_order == 10,
          $sformatf("%0d of 10 events: own rows not ahead of the side bodies, one release",
                    in_order));

    // Own flags first: the own rows follow the side bodies, then the lane
    // stalls until both corners are decided, the west one last.
    resync();
    random_truth(19, 20);
    in = all_inputs();
    in.east_sent = 0;
    in.west_sent = 0;
    run_event(0, in);
    fork
      begin
        wait_us(2.6);
        post_east(0, all_inputs());
        wait_us(0.8);
        post_west(0, all_inputs());
      end
    join_none
    wait_us(5.0);
    west_end = source_end[LINK_W + 1];
    east_end = source_end[LINK_E + 1];
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N) begin
      check_sent(l, 0, 0, 1, 1, 1, $sformatf("lane %0d: both corners relayed", l));
      check(word_at(l, 0, OWN_WORD) > 0 && word_at(l, 0, OWN_WORD) < east_end,
            $sformatf("lane %0d: own rows out before the side messages end", l));
      check(word_at(l, 0, OWN_WORD) >= word_at(LINK_E, 0, OWN_WORD) &&
            word_at(l, 0, OWN_WORD) >= word_at(LINK_W, 0, OWN_WORD),
            $sformatf("lane %0d: own rows not ahead of the side bodies", l));
      check(stalls_before(l, 0, CORNER_WORD) > 0 && word_at(l, 0, CORNER_WORD) > west_end,
            $sformatf("lane %0d: idle words, then the corners after the west message (%0d idle)",
                      l, stalls_before(l, 0, CORNER_WORD)));
      check(stalls_before(l, 0, OWN_WORD + 1) == 0 && stalls_before(l, 0, OWN_WORD + 2) == 0 &&
            stalls_before(l, 0, CORNER_WORD + 1) == 0 && stalls_before(l, 0, CORNER_WORD + 2) == 0,
            $sformatf("lane %0d: no stall inside a step", l));
    end
    check_map(0, 0, 1, 8'h00, 0, "map of the event with a late west message");
    check(counters[13] == 0, "nothing sent at the relay deadline");

    // A corner never decided: the corner step goes at the relay deadline.
    resync();
    in = all_inputs();
    in.west_sent = 0;
    run_event(0, in);
    wait_us(real'(RELAY_LIMIT) * CYCLE / 1.0e6 + 1.2);
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N) begin
      check_sent(l, 0, 0, 1, 0, 1, $sformatf("lane %0d: west corner invalid at the deadline", l));
      deadline = in_cycles(word_at(l, 0, CORNER_WORD) - accepted_at[0]);
      check(word_at(l, 0, OWN_WORD) > 0 &&
            since_accept(0, word_at(l, 0, OWN_WORD)) < 3.0e6 &&
            deadline >= RELAY_LIMIT && deadline <= RELAY_LIMIT + 60,
            $sformatf("lane %0d: own rows early, corners %0d cycles after the accept", l,
                      deadline));
      check(stalls_before(l, 0, CORNER_WORD) > 0,
            $sformatf("lane %0d: idle words between the steps", l));
    end
    check(counters[13] == 2, $sformatf("north and south counted once each at the deadline (%0d)",
                                       counters[13]));
    wait_us(2.0);

    // Both corners decided before the own flags: one release, no stall.
    // The primitives follow the flags, which are decided at about 3.5 us,
    // well before the relay deadline.
    resync();
    random_truth(20, 20);
    in = all_inputs();
    fork
      begin
        wait_us(0.5);
        post_east_west(0, in);
        wait_us(0.7);
        post_north_south(0, in);
        wait_us(1.2);
        post_flag_lane(0, in);
      end
    join_none
    accept(0);
    wait_us(6.0);
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N) begin
      check_sent(l, 0, 0, 1, 1, 1, $sformatf("lane %0d: own rows and corners valid", l));
      check(stalls_before(l, 0, CORNER_WORD) == 0,
            $sformatf("lane %0d: own rows and corners in one release", l));
    end
    check_map(0, 0, 1, 8'h00, 0, "map of the event with late own flags");

    // A resync closes a message held after its own rows went: the corner
    // words go invalid with the CRC and the end word.
    resync();
    random_truth(21, 20);
    in = all_inputs();
    in.east_sent = 0;
    in.west_sent = 0;
    in.north_sent = 0;
    in.south_sent = 0;
    run_event(0, in);
    wait_us(2.5);
    flush_sources();
    @(posedge clk);
    resync_clear <= 1'b1;
    @(posedge clk);
    resync_clear <= 1'b0;
    wait_us(1.0);
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N)
      check_sent(l, 0, 0, 1, 0, 0,
                 $sformatf("lane %0d: closed, own rows valid, corners invalid", l));
    for (int l = LINK_E; l <= LINK_W; l += LINK_W - LINK_E)
      check_sent(l, 0, 0, 1, 1, 1, $sformatf("lane %0d: side message sent whole", l));
    wait_us(8.0);
  endtask

  // ==========================================================================
  // Strobe offset monitor
  // ==========================================================================
  // Tags come on the east lane alone, every other part absent and the own
  // flags never sent, so each map waits for its deadline. An accept is
  // placed a set number of cycles after a word boundary of the east source
  // and its message is queued half a cycle later, so the tag leaves at the
  // next boundary and the offset falls by one cycle per cycle of delay.
  localparam int OFFSET_LANE = LINK_E;

  int          offset_event = 0;
  time         least_changed = 0;
  logic [15:0] least_before = '0;
  bit          least_shown = 1'b0;

  always @(negedge clk) begin
    if (offset_least[OFFSET_LANE] !== least_before) least_changed = $time - CYCLE / 2;
    if (offset_least[OFFSET_LANE] != 16'h7FFF) least_shown = 1'b1;
    least_before = offset_least[OFFSET_LANE];
  end

  // The accepts and clears of this case are driven at a falling edge, so
  // that the rising edge after it takes them in any simulator.
  task automatic accept_on_fall(input int ev);
    @(negedge clk);
    ev_accept = 1'b1;
    ev_number = EVENT_BITS'(ev);
    @(posedge clk);
    accepted_at[ev] = $time;
    @(negedge clk);
    ev_accept = 1'b0;
  endtask

  // returns the edge that samples the accept; clear_at >= 1 has
  // monitor_clear sampled that many cycles after it
  task automatic offset_tag(input int delay, output time sampled, input int clear_at = -1);
    int ev;
    ev = offset_event++;
    @(posedge clk iff source_ready[OFFSET_LANE + 1]);
    repeat (delay) @(posedge clk);
    accept_on_fall(ev);
    sampled = accepted_at[ev];
    post_ew(OFFSET_LANE, ev, columns(COLS), 1'b1, -1, 0);
    if (clear_at >= 1) begin
      repeat (clear_at - 1) @(negedge clk);
      monitor_clear = 1'b1;
      @(negedge clk);
      monitor_clear = 1'b0;
    end
    wait_us(1.0);
  endtask

  task automatic offset_tags(input int count, input int delay);
    time sampled;
    for (int k = 0; k < count; k++) offset_tag(delay, sampled);
  endtask

  // two events two cycles apart whose messages follow each other after
  // the given number of idle words
  task automatic offset_pair(input int idles);
    int first, second;
    first  = offset_event++;
    second = offset_event++;
    @(posedge clk iff source_ready[OFFSET_LANE + 1]);
    repeat (2) @(posedge clk);
    accept_on_fall(first);
    accept_on_fall(second);
    post_ew(OFFSET_LANE, first, columns(COLS), 1'b1, -1, 0);
    post_ew(OFFSET_LANE, second, columns(COLS), 1'b1, -1, idles);
    wait_us(2.0);
  endtask

  task automatic clear_monitor();
    @(posedge clk);
    monitor_clear <= 1'b1;
    @(posedge clk);
    monitor_clear <= 1'b0;
    wait_cycles(2);
  endtask

  function automatic bit range_is(input int least, input int greatest);
    return int'($signed(offset_least[OFFSET_LANE])) == least &&
           int'($signed(offset_greatest[OFFSET_LANE])) == greatest;
  endfunction

  function automatic string range_text();
    return $sformatf("least %0d, greatest %0d", $signed(offset_least[OFFSET_LANE]),
                     $signed(offset_greatest[OFFSET_LANE]));
  endfunction

  function automatic bit others_empty();
    for (int l = 0; l < 4; l++)
      if (l != OFFSET_LANE &&
          (offset_least[l] != 16'h7FFF || offset_greatest[l] != 16'h8000 || offset_late[l]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic case_offset_monitor();
    time sampled;
    int  base, update;
    $display("case strobe offset monitor");
    resync();
    offset_event = 0;
    random_truth(22, 20);

    // The primitives never come, and a timeout of 2 us decides them before
    // the event ring comes round to their entry.
    @(negedge clk);
    cfg.neighbor_absent = 8'hFF & ~8'(1 << PART_E);
    cfg.offset_limit    = 16'h7FFF;
    cfg.prim_timeout    = 16'd2;
    clear_monitor();
    check(offsets_empty() && offset_late == 4'h0, "empty after a clear");

    // one cycle of offset per cycle of accept delay
    offset_tag(5, sampled);
    base = int'($signed(offset_least[OFFSET_LANE])) + 5;
    update = in_cycles(least_changed - sampled);
    check(range_is(base - 5, base - 5) && base - 5 > 2 * WORD_CYCLES,
          $sformatf("one tag: %s, updated %0d cycles after the accept", range_text(), update));
    offset_tag(2, sampled);
    check(range_is(base - 5, base - 2), $sformatf("accept 3 cycles earlier: %s", range_text()));
    offset_tag(7, sampled);
    check(range_is(base - 7, base - 2), $sformatf("accept 2 cycles later: %s", range_text()));
    check(others_empty(), "other lanes stay empty");

    // a tag one idle word after an end word is not measured, after two it is
    clear_monitor();
    offset_pair(1);
    check(range_is(base - 2, base - 2),
          $sformatf("second tag one idle after the first message not measured: %s",
                    range_text()));
    offset_pair(2);
    check(range_is(base - 2, base + 76),
          $sformatf("second tag two idles after the first message measured: %s", range_text()));
    check(counters[3] == 0 && counters[4] == 0 && counters[5] == 0,
          "no message bad, stale or late");

    // A clear in the cycle of an update wins. The clear is swept across the
    // edge at which the update shows, since the ranges may show an update
    // some cycles after the edge that takes it. Clears before that edge keep
    // the update, later ones empty the ranges, and the first that empties
    // them must never have let the update show.
    check(update >= 10 && update <= 200,
          $sformatf("the update shows %0d cycles after the accept", update));
    if (update < 10 || update > 200) update = 10;
    clear_monitor();
    begin
      bit    kept [10], shown [10];
      int    first_empty = -1;
      bit    in_order = 1'b1;
      string pattern = "";
      for (int d = 0; d < 10; d++) begin
        least_shown = 1'b0;
        offset_tag(5, sampled, update - 8 + d);
        kept[d]  = range_is(base - 5, base - 5);
        shown[d] = least_shown;
        if (!kept[d] && !offsets_empty()) in_order = 1'b0;
        if (!kept[d] && first_empty < 0) first_empty = d;
        if (kept[d] && first_empty >= 0)  in_order = 1'b0;
        pattern = {pattern, kept[d] ? " kept" : shown[d] ? " shown" : " lost"};
        clear_monitor();
      end
      check(in_order && first_empty > 0 && first_empty <= 8,
            $sformatf("clears %0d to %0d cycles after the accept:%s", update - 8, update + 1,
                      pattern));
      check(first_empty > 0 && !shown[first_empty],
            "clear in the cycle of the update: the update never shown");

      // the lost update must not count in the block below
      if (first_empty < 0) first_empty = 8;
      least_shown = 1'b0;
      offset_tag(5, sampled, update - 8 + first_empty);
      check(offsets_empty() && !least_shown,
            $sformatf("clear in the cycle of the update again: empty (%s)", range_text()));
    end

    // blocks of 64 measured tags against OFFSET_LIMIT
    @(negedge clk);
    cfg.offset_limit = 16'(base - 3);
    offset_tags(BLOCK - 1, 2);
    check(offset_late == 4'h0 && counters[16] == 0, "63 tags beyond the limit: no block yet");
    offset_tags(1, 2);
    check(offset_late == 4'(1 << OFFSET_LANE) && counters[16] == 1,
          $sformatf("64th tag ends a block beyond the limit: late (0x%h), counted (%0d)",
                    offset_late, counters[16]));
    offset_tags(9, 2);
    offset_tags(1, 4);
    offset_tags(BLOCK - 11, 2);
    check(offset_late == 4'(1 << OFFSET_LANE), "late held until the block ends");
    offset_tags(1, 2);
    check(offset_late == 4'h0 && counters[16] == 1,
          "a block with one tag within the limit: late cleared, not counted");
    check(range_is(base - 4, base - 2), $sformatf("range since the clear: %s", range_text()));
    offset_tags(BLOCK, 2);
    check(offset_late == 4'(1 << OFFSET_LANE) && counters[16] == 2,
          "a block judged on its own least, not the range since the clear");
    check(others_empty(), "other lanes stay empty and not late");
    clear_monitor();
    check(offsets_empty() && offset_late == 4'h0 && counters[16] == 2,
          "a clear empties the ranges and the late bits");
    @(negedge clk);
    cfg.neighbor_absent = '0;
    cfg.offset_limit    = DEFAULT_OFFSET_LIMIT;
    cfg.prim_timeout    = DEFAULT_PRIM_TIMEOUT;
    wait_us(8.0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if ($test$plusargs("plant")) plant = 1'b1;
    if ($test$plusargs("trace")) trace = 1'b1;
    default_config();
    #(20 * CYCLE);
    @(negedge clk);
    rst = 1'b0;
    wait_locked(4'b1111);
    check(crc16_of('{16'h3132, 16'h3334, 16'h3536, 16'h3738}) == 16'hA12B,
          "CRC-16 of the testbench matches CRC-16/CCITT-FALSE");
    check_reset_values("after reset");

    // stopped: configuration messages
    case_config_sent();
    case_config_fields();
    case_config_bad();
    case_older_stopped();
    case_config_latch();
    case_unlock();

    // running: the cases of release 1.1
    set_run(1'b1, 1'b1);
    case_nominal();
    case_missing_corner(0);
    case_missing_corner(1);
    case_class_table();
    case_missing_own_flags();
    case_lost_side(0);
    case_lost_side(1);
    case_dead_west();
    wait_locked(4'b1111);
    case_burst();
    case_stale_and_late();
    case_duplicate();
    case_prims_bad();
    case_flag_lane_short();
    case_resync();
    wait_locked(4'b1111);
    case_ring_wrap();
    wait_locked(4'b1111);
    case_early_map();
    wait_locked(4'b1111);
    case_deadline_tie();
    wait_locked(4'b1111);
    case_relay_tie();
    check(offset_least[LINK_N] != 16'h7FFF && offset_least[LINK_E] != 16'h7FFF &&
          offset_least[LINK_S] != 16'h7FFF && offset_least[LINK_W] != 16'h7FFF,
          "offsets measured on every lane");

    // a core reset clears the stored configurations and the offsets
    core_reset();
    check_reset_values("after a core reset");

    // running: the cases of release 1.2
    case_bad_crc16();
    case_config_during_run();
    case_two_step();
    case_offset_monitor();
    case_older_running();
    check(lock_losses == 0, $sformatf("lanes stayed locked, %0d losses", lock_losses));
    check(stray_out[0] + stray_out[1] + stray_out[2] + stray_out[3] == 0,
          "no broken message on the outputs");

    $display("tb_exchange: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $display("tb_exchange: FAIL");
    else               $display("tb_exchange: PASS");
    $finish;
  end

  initial begin
    #(9.0e9);
    $display("tb_exchange: FAIL, timeout");
    $finish;
  end

endmodule
