// ============================================================================
// tb_exchange_timing.sv : pin-to-pin cycle counts of the flag exchange
// ============================================================================

`timescale 1ps/1ps

// The edge at which the map and the transmitters see a decision is inside
// the unit: input 0 is the own flags, 2 + lane a neighbor lane, and the
// count is the number of ring entries decided so far.
`ifndef EXCHANGE_DECIDED
`define EXCHANGE_DECIDED(input_index) dut.order_seen[input_index]
`endif

// ============================================================================
// Words at a pin
// ============================================================================
// The line is sampled in the middle of each bit. K23.7, K27.7 and K29.7 are
// balanced, so the start and end words take one of two forms each. The
// words of a message are numbered from its start word, idle (K28.5) stalls
// left out, and each keeps the time of its first bit and the idle words
// before it.
module tb_pin_marks #(
  parameter time CYCLE = 8334
) (
  input logic clk,
  input logic pin
);

  localparam logic [19:0] SOF_MINUS = 20'b1110101000_1101101000;
  localparam logic [19:0] SOF_PLUS  = 20'b0001010111_0010010111;
  localparam logic [19:0] EOF_MINUS = 20'b1011101000_1110101000;
  localparam logic [19:0] EOF_PLUS  = 20'b0100010111_0001010111;
  localparam logic [9:0]  K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0]  K28_5_PLUS  = 10'b1100000101;

  logic [19:0] line = '0;
  time         sof_start = 0;
  time         eof_end   = 0;
  time         word_start [16];
  int          stalls [16];
  int          sofs = 0;
  int          eofs = 0;
  bit          in_message = 1'b0;
  int          word_bits, words, idles;

  task automatic take(input logic value);
    time first_bit;
    line = {line[18:0], value};
    first_bit = $time - CYCLE / 4 - 19 * (CYCLE / 2);
    if (in_message) begin
      word_bits++;
      if (word_bits == 20) begin
        word_bits = 0;
        if (line[19:10] == K28_5_MINUS || line[19:10] == K28_5_PLUS) begin
          idles++;
        end else if (words < 16) begin
          word_start[words] = first_bit;
          stalls[words]     = idles;
          idles             = 0;
          words++;
        end
      end
    end
    if (line == SOF_MINUS || line == SOF_PLUS) begin
      sof_start = first_bit;
      sofs++;
      in_message    = 1'b1;
      word_bits     = 0;
      words         = 1;
      idles         = 0;
      word_start[0] = first_bit;
      stalls[0]     = 0;
      for (int k = 1; k < 16; k++) word_start[k] = 0;
    end
    if (line == EOF_MINUS || line == EOF_PLUS) begin
      eof_end = $time - CYCLE / 4 + CYCLE / 2;
      eofs++;
      in_message = 1'b0;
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
module tb_exchange_timing;

  import srp_pkg::*;

  localparam int  DWELL       = 8;
  localparam time CYCLE       = 8334;
  localparam time BIT         = CYCLE / 2;
  localparam int  MAP_LIMIT   = 720;
  localparam int  RELAY_LIMIT = 588;
  localparam int  PHASES      = 20;
  localparam int  EVENTS      = 5;

  // word of a north or south message, counted from its start word
  localparam int OWN_WORD    = 2;
  localparam int CORNER_WORD = 2 + NS_OWN_WORDS;
  localparam int BODY_WORD   = 2;

  logic clk = 1'b0;
  logic rst;
  logic source_rst;

  always #(CYCLE / 2) clk = !clk;

  // Running from the start, so no configuration message is sent.
  core_config_t cfg;
  logic         us_tick = 1'b0;

  initial begin
    cfg                 = '0;
    cfg.run_enable      = 1'b1;
    cfg.class_table     = DEFAULT_CLASS_TABLE;
    cfg.map_deadline    = 16'(MAP_LIMIT);
    cfg.relay_deadline  = 16'(RELAY_LIMIT);
    cfg.prim_timeout    = DEFAULT_PRIM_TIMEOUT;
    cfg.frame_timeout   = DEFAULT_FRAME_TIMEOUT;
    cfg.offset_limit    = DEFAULT_OFFSET_LIMIT;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                    ev_accept = 1'b0;
  logic [EVENT_BITS-1:0]   ev_number = '0;
  logic                    flag_lane;
  logic [3:0]              neighbor_in, neighbor_out;
  logic                    map_valid;
  logic [SLOT_BITS-1:0]    map_slot;
  map_entry_t [TOWERS-1:0] map;
  logic [15:0]             map_status;
  logic                    flag_locked;
  logic [3:0]              neighbor_locked;
  logic [3:0][15:0]        offset_least;

  flag_exchange #(.DWELL_CHARS (DWELL)) dut (
    .clk_core               (clk),
    .rst_core               (rst),
    .cfg                    (cfg),
    .us_tick                (us_tick),
    .ev_accept              (ev_accept),
    .ev_number              (ev_number),
    .resync_clear           (1'b0),
    .running                (1'b1),
    .monitor_clear          (1'b0),
    .flag_lane              (flag_lane),
    .neighbor_in            (neighbor_in),
    .neighbor_out           (neighbor_out),
    .map_valid              (map_valid),
    .map_slot               (map_slot),
    .map                    (map),
    .map_status             (map_status),
    .prim_done              (),
    .prim_missing           (),
    .prim_rd_slot           ('0),
    .prim_rd_tower          ('0),
    .prim_rd_data           (),
    .flag_locked            (flag_locked),
    .neighbor_locked        (neighbor_locked),
    .config_status          (),
    .offset_least           (offset_least),
    .offset_greatest        (),
    .offset_late            (),
    .config_error           (),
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

  // ==========================================================================
  // Lane sources
  // ==========================================================================
  // Source 0 is the tower-flag lane, 1 to 4 the neighbor lanes 0 to 3. Each
  // sends its queued words in order and idles otherwise. The sources share
  // one flat queue of {source, last, word}.
  logic [19:0] pending [$];
  logic [17:0] current [5];
  logic [4:0]  source_pin, source_late, source_ready;
  logic        half = 1'b0;

  for (genvar s = 0; s < 5; s++) begin : g_source
    link_tx_x1 u_tx (
      .clk        (clk),
      .rst        (source_rst),
      .word       (current[s][15:0]),
      .kflag      (current[s][17:16]),
      .word_ready (source_ready[s]),
      .pin        (source_pin[s])
    );

    initial current[s] = {KFLAG_IDLE, WORD_IDLE};

    always @(posedge clk) begin
      if (source_ready[s]) begin
        int at;
        at = -1;
        foreach (pending[k])
          if (at < 0 && pending[k][19:17] == 3'(s)) at = k;
        if (at >= 0) begin
          if (pending[at][15:0] == WORD_SOF || pending[at][15:0] == WORD_EOF)
            current[s] <= {2'b11, pending[at][15:0]};
          else
            current[s] <= {2'b00, pending[at][15:0]};
          pending.delete(at);
        end else begin
          current[s] <= {KFLAG_IDLE, WORD_IDLE};
        end
      end
    end
  end

  // The second half of the runs moves every input by one bit.
  always @(source_pin) source_late <= #(BIT) source_pin;

  assign flag_lane   = half ? source_late[0] : source_pin[0];
  assign neighbor_in = half ? source_late[4:1] : source_pin[4:1];

  function automatic logic [31:0] crc32_of(input logic [15:0] words [$]);
    logic [31:0] value;
    logic [7:0]  data;
    value = 32'hFFFFFFFF;
    foreach (words[k])
      for (int part = 1; part >= 0; part--) begin
        data = words[k][8*part +: 8];
        for (int b = 0; b < 8; b++)
          value = (value >> 1) ^ ((value[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
      end
    return ~value;
  endfunction

  function automatic logic [15:0] crc16_of(input logic [15:0] words [$]);
    logic [15:0] value;
    value = 16'hFFFF;
    foreach (words[k])
      for (int b = 15; b >= 0; b--)
        value = {value[14:0], 1'b0} ^ ((value[15] ^ words[k][b]) ? 16'h1021 : 16'h0);
    return value;
  endfunction

  task automatic queue_words(input int source, input logic [15:0] body [$]);
    pending.push_back({3'(source), 1'b0, WORD_SOF});
    foreach (body[k]) pending.push_back({3'(source), 1'b0, body[k]});
    pending.push_back({3'(source), 1'b1, WORD_EOF});
  endtask

  task automatic post_flags(input int ev);
    logic [15:0] p [$];
    logic [31:0] crc;
    p = {16'({MSG_FLAGS, 12'(ev)})};
    for (int k = 0; k < FLAGS_WORDS; k++) p.push_back(16'(k * 4681 + ev));
    crc = crc32_of(p);
    p.push_back(crc[31:16]);
    p.push_back(crc[15:0]);
    queue_words(0, p);
  endtask

  task automatic post16(input int source, input logic [15:0] payload [$]);
    logic [15:0] p [$];
    p = payload;
    p.push_back(crc16_of(payload));
    queue_words(source, p);
  endtask

  task automatic post_side(input int ev);
    logic [15:0] tag;
    tag = {MSG_NEIGHBOR_EW, 12'(ev)};
    post16(LINK_E + 1, {tag, 16'h1249, 16'h0100});
    post16(LINK_W + 1, {tag, 16'h0924, 16'h0100});
  endtask

  task automatic post_relay(input int ev);
    logic [15:0] tag;
    tag = {MSG_NEIGHBOR_NS, 12'(ev)};
    post16(LINK_N + 1, {tag, 16'h1111, 16'h2222, 16'h0013, 16'h4444, 16'h0305});
    post16(LINK_S + 1, {tag, 16'h0111, 16'h0222, 16'h0013, 16'h0444, 16'h0305});
  endtask

  // ==========================================================================
  // Pins, decisions, accepts and maps
  // ==========================================================================
  logic [8:0] pins;
  assign pins = {neighbor_out, neighbor_in, flag_lane};

  for (genvar p = 0; p < 9; p++) begin : g_marks
    tb_pin_marks #(.CYCLE (CYCLE)) u_marks (.clk (clk), .pin (pins[p]));
  end

  // the edge at which a lane's decision on ring entry e is first seen
  time seen    [6][EVENTS];
  time taken   [EVENTS];
  time map_at  [EVENTS];
  time in_end  [5];
  time in_sof  [5];

  always @(posedge clk) begin
    if (ev_accept) taken[int'(ev_number) % EVENTS] = $time;
  end

  always @(negedge clk) begin
    for (int i = 0; i < 6; i++)
      for (int e = 0; e < EVENTS; e++)
        if (seen[i][e] == 0 && int'(`EXCHANGE_DECIDED(i)) > e) seen[i][e] = $time - CYCLE / 2;
    if (map_valid && map_at[int'(map_slot) % EVENTS] == 0)
      map_at[int'(map_slot) % EVENTS] = $time - CYCLE / 2;
  end

  // The input message end is taken when its end word has passed the pin.
  always @(negedge clk) begin
    in_end[0] = g_marks[0].u_marks.eof_end;
    in_end[1] = g_marks[1].u_marks.eof_end;
    in_end[2] = g_marks[2].u_marks.eof_end;
    in_end[3] = g_marks[3].u_marks.eof_end;
    in_end[4] = g_marks[4].u_marks.eof_end;
    in_sof[0] = g_marks[0].u_marks.sof_start;
    in_sof[1] = g_marks[1].u_marks.sof_start;
    in_sof[2] = g_marks[2].u_marks.sof_start;
    in_sof[3] = g_marks[3].u_marks.sof_start;
    in_sof[4] = g_marks[4].u_marks.sof_start;
  end

  // One record per output message and lane: the first bit of its words,
  // counted from the start word without the idle stalls, and its end.
  typedef struct {
    time word_start [16];
    int  stalls [16];
    time ended;
  } out_t;

  out_t out_msg [4][$];
  int   out_eofs [4];

  for (genvar l = 0; l < 4; l++) begin : g_out
    always @(negedge clk) begin
      if (g_marks[5 + l].u_marks.eofs != out_eofs[l]) begin
        out_t m;
        m.word_start = g_marks[5 + l].u_marks.word_start;
        m.stalls     = g_marks[5 + l].u_marks.stalls;
        m.ended      = g_marks[5 + l].u_marks.eof_end;
        out_msg[l].push_back(m);
        out_eofs[l] = g_marks[5 + l].u_marks.eofs;
      end
    end
  end

  function automatic time word_at(input int lane, input int index, input int k);
    if (out_msg[lane].size() <= index) return 0;
    return out_msg[lane][index].word_start[k];
  endfunction

  function automatic time end_of(input int lane, input int index);
    if (out_msg[lane].size() <= index) return 0;
    return out_msg[lane][index].ended;
  endfunction

  // ==========================================================================
  // Figures, in bit periods (half core cycles)
  // ==========================================================================
  typedef enum int {
    RX_FLAGS, RX_NORTH, RX_EAST, RX_SOUTH, RX_WEST, TX_SIDE, TX_OWN, TX_RELAY, MAP_LAST,
    RELAY_ACTION, RELAY_BOTH, RELAY_SIDE, MAP_ACTION, TX_GAP, TX_QUEUE, SIDE_TAIL, RELAY_TAIL,
    TX_TAG, RX_TAG, FIGURES
  } figure_t;

  string names [FIGURES] = '{"rx_flags", "rx_north", "rx_east", "rx_south", "rx_west",
                             "tx_side", "tx_own", "tx_relay", "map_last", "relay_action",
                             "relay_both", "relay_side", "map_action", "tx_gap", "tx_queue",
                             "side_tail", "relay_tail", "tx_tag", "rx_tag"};
  int    lowest  [FIGURES];
  int    highest [FIGURES];
  int    samples [FIGURES];
  int    failures = 0;

  task automatic note(input figure_t f, input time from, input time to);
    int bits;
    if (from == 0 || to == 0) begin
      failures++;
      $display("  FAIL  %s: no mark", names[f]);
      return;
    end
    bits = int'((real'(to) - real'(from)) / real'(BIT));
    if (samples[f] == 0 || bits < lowest[f]) lowest[f] = bits;
    if (samples[f] == 0 || bits > highest[f]) highest[f] = bits;
    samples[f]++;
  endtask

  function automatic time latest(input time a, input time b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // One run per input phase
  // ==========================================================================
  // Strobes change at the falling edge, away from the edge that samples them.
  task automatic accept(input int ev);
    @(negedge clk);
    ev_accept = 1'b1;
    ev_number = EVENT_BITS'(ev);
    @(negedge clk);
    ev_accept = 1'b0;
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  task automatic run_phase(input int phase);
    int   waited;
    time  own, corners, relay_due, map_due;

    @(negedge clk);
    rst         = 1'b1;
    source_rst  = 1'b1;
    pending     = {};
    half        = phase % 2 == 1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (phase / 2) @(negedge clk);
    source_rst = 1'b0;
    for (int i = 0; i < 6; i++) for (int e = 0; e < EVENTS; e++) seen[i][e] = 0;
    for (int e = 0; e < EVENTS; e++) begin
      taken[e]  = 0;
      map_at[e] = 0;
    end
    for (int l = 0; l < 4; l++) out_msg[l] = {};

    waited = 0;
    while (!(flag_locked && neighbor_locked == 4'hF) && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (!(flag_locked && neighbor_locked == 4'hF)) begin
      failures++;
      $display("  FAIL  phase %0d: lanes not locked", phase);
      return;
    end
    repeat (3 * phase + 7) @(posedge clk);

    // event 0, every input well before both deadlines
    accept(0);
    fork
      begin wait_us(0.5); post_flags(0); end
      begin wait_us(1.6); post_side(0); end
      begin wait_us(2.4); post_relay(0); end
    join_none
    wait_us(2.0);
    note(RX_FLAGS, in_end[0], seen[0][0]);
    wait_us(1.0);
    note(RX_EAST, in_end[1 + LINK_E], seen[2 + LINK_E][0]);
    note(RX_WEST, in_end[1 + LINK_W], seen[2 + LINK_W][0]);
    wait_us(1.0);
    note(RX_NORTH, in_end[1 + LINK_N], seen[2 + LINK_N][0]);
    note(RX_SOUTH, in_end[1 + LINK_S], seen[2 + LINK_S][0]);
    wait_us(1.0);
    own     = seen[0][0];
    corners = latest(seen[2 + LINK_E][0], seen[2 + LINK_W][0]);
    for (int l = LINK_E; l <= LINK_W; l += LINK_W - LINK_E) begin
      note(TX_SIDE, own, word_at(l, 0, BODY_WORD));
      note(SIDE_TAIL, word_at(l, 0, BODY_WORD), end_of(l, 0));
    end
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N) begin
      note(TX_OWN, own, word_at(l, 0, OWN_WORD));
      note(TX_RELAY, latest(own, corners), word_at(l, 0, CORNER_WORD));
      note(RELAY_TAIL, word_at(l, 0, CORNER_WORD), end_of(l, 0));
    end
    note(MAP_LAST, latest(latest(own, corners), latest(seen[2 + LINK_N][0], seen[2 + LINK_S][0])),
         map_at[0]);

    // tag path: the accept to the tag at each output, and from the tag at
    // each input to the cycle its offset counts to
    for (int l = 0; l < 4; l++) begin
      note(TX_TAG, taken[0], word_at(l, 0, 1));
      note(RX_TAG, in_sof[1 + l] + 20 * BIT,
           taken[0] + CYCLE * time'(int'($signed(offset_least[l]))));
    end

    // event 1 with the own flags alone: the own rows go at once, the
    // corners at the relay deadline, the map at the map deadline
    repeat (phase) @(posedge clk);
    accept(1);
    fork
      begin wait_us(0.5); post_flags(1); end
    join_none
    wait_us(7.0);
    relay_due = taken[1] + RELAY_LIMIT * CYCLE;
    map_due   = taken[1] + MAP_LIMIT * CYCLE;
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N)
      note(RELAY_ACTION, relay_due, word_at(l, 1, CORNER_WORD));
    note(MAP_ACTION, map_due, map_at[1]);

    // event 2 without any input: every body and both steps at the deadline
    repeat (phase) @(posedge clk);
    accept(2);
    wait_us(7.0);
    relay_due = taken[2] + RELAY_LIMIT * CYCLE;
    map_due   = taken[2] + MAP_LIMIT * CYCLE;
    for (int l = LINK_N; l <= LINK_S; l += LINK_S - LINK_N)
      note(RELAY_BOTH, relay_due, word_at(l, 2, OWN_WORD));
    for (int l = LINK_E; l <= LINK_W; l += LINK_W - LINK_E)
      note(RELAY_SIDE, relay_due, word_at(l, 2, BODY_WORD));
    note(MAP_ACTION, map_due, map_at[2]);

    // events 3 and 4: the inputs of event 4 decide event 3 missing, so both
    // are sent at once and the second waits for the first on every lane
    accept(3);
    repeat (3 * 3) @(posedge clk);
    accept(4);
    fork
      begin wait_us(0.5); post_flags(4); end
      begin wait_us(1.6); post_side(4); end
      begin wait_us(2.4); post_relay(4); end
    join_none
    wait_us(6.0);
    for (int l = 0; l < 4; l++) begin
      note(TX_GAP, end_of(l, 3), word_at(l, 4, 0));
      note(TX_QUEUE, end_of(l, 3), word_at(l, 4, 2));
    end
  endtask

  initial begin
    rst        = 1'b1;
    source_rst = 1'b1;
    for (int p = 0; p < PHASES; p++) run_phase(p);

    for (int f = 0; f < FIGURES; f++) begin
      if (samples[f] == 0) begin
        failures++;
        $display("  FAIL  %s: no sample", names[f]);
      end else begin
        $display("figure %-14s %4d %4d bits, %0d samples", names[f], lowest[f], highest[f],
                 samples[f]);
      end
    end
    if (failures != 0) $display("tb_exchange_timing: FAIL");
    else               $display("tb_exchange_timing: PASS");
    $finish;
  end

  initial begin
    #(3.0e9);
    $display("tb_exchange_timing: FAIL, timeout");
    $finish;
  end

endmodule
