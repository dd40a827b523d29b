// ============================================================================
// tb_exchange_pair.sv : relay at the deadline between two boards
// ============================================================================

`timescale 1ps/1ps

module tb_exchange_pair;

  import srp_pkg::*;

  localparam int  DWELL  = 8;
  localparam time CYCLE  = 8334;
  localparam int  EVENTS = 20;

  // ==========================================================================
  // Clock, reset and configuration
  // ==========================================================================
  // The deadlines come from +relay_map=, +relay_relay=, +far_map= and
  // +far_relay=, the reset values where not given. +far_release= holds the
  // far board in reset that many cycles longer.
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

  core_config_t cfg_relay, cfg_far;
  int           relay_map, relay_relay, far_map, far_relay;
  int           late = 4;

  function automatic core_config_t board_config(input int map_deadline, input int relay_deadline,
                                                input logic [7:0] absent);
    core_config_t c;
    c                 = '0;
    c.run_enable      = 1'b1;
    c.class_table     = DEFAULT_CLASS_TABLE;
    c.map_deadline    = 16'(map_deadline);
    c.relay_deadline  = 16'(relay_deadline);
    c.prim_timeout    = DEFAULT_PRIM_TIMEOUT;
    c.frame_timeout   = DEFAULT_FRAME_TIMEOUT;
    c.neighbor_absent = absent;
    return c;
  endfunction

  // Only the relaying board's north lane and its west part take part. Its
  // west lane stays locked and sends idles only, so the west corner is
  // still undecided at the relay deadline. Every other part is absent.
  localparam logic [7:0] RELAY_ABSENT = 8'((1 << PART_NE) | (1 << PART_NW) | (1 << PART_E) |
                                           (1 << PART_SE) | (1 << PART_S) | (1 << PART_SW));
  localparam logic [7:0] FAR_ABSENT   = 8'((1 << PART_N) | (1 << PART_NE) | (1 << PART_E) |
                                           (1 << PART_SE) | (1 << PART_W) | (1 << PART_NW));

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
    cfg_relay = board_config(relay_map, relay_relay, RELAY_ABSENT);
    cfg_far   = board_config(far_map, far_relay, FAR_ABSENT);
  end

  // ==========================================================================
  // Flag lane sources, one per board
  // ==========================================================================
  // One queue per source: a push_back into an array of queues with a
  // variable index is lost in the simulator.
  logic [16:0] pending_relay [$];
  logic [16:0] pending_far [$];
  logic [17:0] current [2];
  logic [1:0]  flag_pin, flag_ready;
  logic        idle_pin, idle_ready;

  for (genvar s = 0; s < 2; s++) begin : g_flags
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
        end else if (s == 1 && pending_far.size() > 0) begin
          w = pending_far.pop_front();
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

  function automatic logic [31:0] lane_crc(input logic [15:0] words [$]);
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
    crc = lane_crc(payload);
    words.push_back({1'b1, WORD_SOF});
    foreach (payload[k]) words.push_back({1'b0, payload[k]});
    words.push_back({1'b0, crc[31:16]});
    words.push_back({1'b0, crc[15:0]});
    words.push_back({1'b1, WORD_EOF});
    foreach (words[k])
      if (source == 0) pending_relay.push_back(words[k]);
      else             pending_far.push_back(words[k]);
  endtask

  // ==========================================================================
  // Boards and cables
  // ==========================================================================
  logic                    accept_relay = 1'b0, accept_far = 1'b0;
  logic [EVENT_BITS-1:0]   number_relay = '0, number_far = '0;
  logic [3:0]              relay_in, relay_out, far_in, far_out;
  logic                    north_cable, south_cable;
  logic                    far_map_valid;
  logic [SLOT_BITS-1:0]    far_map_slot;
  map_entry_t [TOWERS-1:0] far_map_entries;
  logic [15:0]             far_map_status;
  logic [3:0]              relay_locked, far_locked;

  // A cable is a line of twelve bit periods (50 ns), sampled a quarter
  // cycle away from the edges at which the transmitters change the pin.
  logic        relay_north, far_south;
  logic        line_clock = 1'b0;
  logic [11:0] north_line = '0, south_line = '0;

  assign relay_north = relay_out[LINK_N];
  assign far_south   = far_out[LINK_S];
  assign north_cable = north_line[11];
  assign south_cable = south_line[11];

  initial begin
    #(CYCLE / 4);
    forever #(CYCLE / 2) line_clock = !line_clock;
  end

  always @(line_clock) begin
    north_line <= {north_line[10:0], relay_north};
    south_line <= {south_line[10:0], far_south};
  end

  always_comb begin
    relay_in         = '0;
    relay_in[LINK_N] = south_cable;
    relay_in[LINK_W] = idle_pin;
    far_in           = '0;
    far_in[LINK_S]   = north_cable;
  end

  flag_exchange #(.DWELL_CHARS (DWELL)) u_relay (
    .clk_core        (clk),
    .rst_core        (rst),
    .cfg             (cfg_relay),
    .us_tick         (us_tick),
    .ev_accept       (accept_relay),
    .ev_number       (number_relay),
    .resync_clear    (1'b0),
    .flag_lane       (flag_pin[0]),
    .neighbor_in     (relay_in),
    .neighbor_out    (relay_out),
    .map_valid       (),
    .map_slot        (),
    .map             (),
    .map_status      (),
    .prim_done       (),
    .prim_missing    (),
    .prim_rd_slot    ('0),
    .prim_rd_tower   ('0),
    .prim_rd_data    (),
    .flag_locked     (),
    .neighbor_locked (relay_locked),
    .count_pulse     ()
  );

  flag_exchange #(.DWELL_CHARS (DWELL)) u_far (
    .clk_core        (clk),
    .rst_core        (far_rst),
    .cfg             (cfg_far),
    .us_tick         (us_tick),
    .ev_accept       (accept_far),
    .ev_number       (number_far),
    .resync_clear    (1'b0),
    .flag_lane       (flag_pin[1]),
    .neighbor_in     (far_in),
    .neighbor_out    (far_out),
    .map_valid       (far_map_valid),
    .map_slot        (far_map_slot),
    .map             (far_map_entries),
    .map_status      (far_map_status),
    .prim_done       (),
    .prim_missing    (),
    .prim_rd_slot    ('0),
    .prim_rd_tower   ('0),
    .prim_rd_data    (),
    .flag_locked     (),
    .neighbor_locked (far_locked),
    .count_pulse     ()
  );

  // ==========================================================================
  // Far board's maps
  // ==========================================================================
  int  maps = 0, own_rows_forced = 0, corner_kept = 0, own_missing = 0;
  bit  lanes_ok = 1'b0;
  time far_accepted [EVENTS];

  always @(posedge clk) begin
    if (far_map_valid) begin
      bit rows_missing, corner_missing;
      rows_missing   = far_map_status[2 + PART_S];
      corner_missing = far_map_status[2 + PART_SW];
      $display("event %0d: map %.3f us after the accept, status 0x%04h%s", maps,
               real'($time - far_accepted[maps]) / 1.0e6, far_map_status,
               rows_missing ? ", relaying board's own rows forced" : "");
      if (rows_missing)    own_rows_forced++;
      if (!corner_missing) corner_kept++;
      if (far_map_status[0]) own_missing++;
      maps++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  // Each event moves the accept by one core cycle against the word grid of
  // the lanes. The relaying board samples the accept +late= cycles after
  // the far board, four by default, as two boards on one strobe can. Both
  // flags messages are ready 1 us after the accept.
  initial begin
    repeat (20) @(posedge clk);
    rst = 1'b0;
    repeat (far_release) @(posedge clk);
    far_rst = 1'b0;
    #(60us);
    lanes_ok = relay_locked[LINK_N] && relay_locked[LINK_W] && far_locked[LINK_S];
    if (!lanes_ok) $display("lanes not locked");

    for (int e = 0; e < EVENTS; e++) begin
      repeat (e % 10) @(posedge clk);
      @(negedge clk);
      accept_far        = 1'b1;
      number_far        = EVENT_BITS'(e);
      far_accepted[e]   = $time;
      @(negedge clk);
      accept_far        = 1'b0;
      repeat (late - 1) @(negedge clk);
      accept_relay      = 1'b1;
      number_relay      = EVENT_BITS'(e);
      @(negedge clk);
      accept_relay      = 1'b0;
      #(1us);
      post_flags(0, e);
      post_flags(1, e);
      #(19us);
    end

    $display("far board MAP_DEADLINE %0d RELAY_DEADLINE %0d, relaying board %0d and %0d",
             far_map, far_relay, relay_map, relay_relay);
    $display("maps %0d, own rows forced %0d, dead corner kept %0d, own flags missing %0d",
             maps, own_rows_forced, corner_kept, own_missing);
    if (lanes_ok && maps == EVENTS && own_rows_forced == 0 && corner_kept == 0 && own_missing == 0)
      $display("tb_exchange_pair: PASS");
    else
      $display("tb_exchange_pair: FAIL");
    $finish;
  end

endmodule
