// ============================================================================
// flag_exchange.sv : tower flags, neighbor exchange and readout map
// ============================================================================

module flag_exchange
  import srp_pkg::*;
#(
  parameter int DWELL_CHARS = 128
) (
  input  logic                           clk_core,
  input  logic                           rst_core,
  input  core_config_t                   cfg,
  input  logic                           us_tick,
  input  logic                           ev_accept,
  input  logic [EVENT_BITS-1:0]          ev_number,
  input  logic                           resync_clear,

  input  logic                           flag_lane,
  input  logic [3:0]                     neighbor_in,
  output logic [3:0]                     neighbor_out,

  output logic                           map_valid,
  output logic [SLOT_BITS-1:0]           map_slot,
  output map_entry_t [TOWERS-1:0]        map,
  output logic [15:0]                    map_status,

  output logic [SLOTS-1:0]               prim_done,
  output logic [SLOTS-1:0]               prim_missing,
  input  logic [SLOT_BITS-1:0]           prim_rd_slot,
  input  logic [4:0]                     prim_rd_tower,
  output logic [15:0]                    prim_rd_data,

  output logic                           flag_locked,
  output logic [3:0]                     neighbor_locked,

  input  logic                           running,
  input  logic                           monitor_clear,
  output logic [31:0]                    config_status,
  output logic                           config_error,
  output logic [3:0][15:0]               offset_least,
  output logic [3:0][15:0]               offset_greatest,
  output logic [3:0]                     offset_late,
  output logic [20:0]                    count_pulse,

  input  logic [LINK_LANES-1:0]          link_scan_request,
  input  logic [4:0]                     scan_k,
  output logic [LINK_LANES-1:0]          link_scan_result_valid,
  output logic [LINK_LANES-1:0][6:0]     link_scan_result_tap,
  output logic [LINK_LANES-1:0][15:0]    link_scan_result_count,
  output logic [LINK_LANES-1:0]          link_record_valid,
  output train_record_t [LINK_LANES-1:0] link_record,
  output logic [LINK_LANES-1:0]          link_code_error,
  output logic [LINK_LANES-1:0]          link_disparity_error,

  input  logic                           test_mode,
  input  logic                           counter_clear,
  input  logic                           test_latch,
  output logic [3:0][2:0][47:0]          test_counts
);

  // ==========================================================================
  // Event counters
  // ==========================================================================
  //  index  counts
  //   0     flags messages taken
  //   1     primitives messages taken
  //   2     neighbor messages taken
  //   3     messages bad (CRC, code, framing, length or type) on any lane
  //   4     stale messages dropped, tag of no recent event
  //   5     late messages dropped, event already decided or its map made
  //   6     maps made
  //   7     maps made at the map deadline
  //   8     forced events, a map with any tower forced high
  //   9     events with the own flags missing
  //  10     events with a neighbor part missing
  //  11     events with the primitives missing
  //  12     neighbor messages sent
  //  13     messages sent at the relay deadline with an input undecided
  //  14     lane lock lost, flag or neighbor lane
  //  15     messages not sent because the event ring wrapped
  //  16     offset blocks beyond OFFSET_LIMIT, any lane (core counter 40)
  //  17     rises of the configuration error (core counter 41)
  //  18     configuration messages received (core counter 42)
  //  19     configuration messages sent (core counter 43)
  //  20     messages of release 1.1 received (core counter 44)
  localparam int CNT_FLAGS      = 0;
  localparam int CNT_PRIMS      = 1;
  localparam int CNT_NEIGHBOR   = 2;
  localparam int CNT_BAD        = 3;
  localparam int CNT_STALE      = 4;
  localparam int CNT_LATE       = 5;
  localparam int CNT_MAPS       = 6;
  localparam int CNT_DEADLINE   = 7;
  localparam int CNT_FORCED     = 8;
  localparam int CNT_OWN_MISS   = 9;
  localparam int CNT_PART_MISS  = 10;
  localparam int CNT_PRIM_MISS  = 11;
  localparam int CNT_SENT       = 12;
  localparam int CNT_RELAY_LATE = 13;
  localparam int CNT_LOCK_LOST  = 14;
  localparam int CNT_ABANDONED  = 15;
  localparam int CNT_OFFSET     = 16;
  localparam int CNT_DIFFERS    = 17;
  localparam int CNT_CONFIG_IN  = 18;
  localparam int CNT_CONFIG_OUT = 19;
  localparam int CNT_OLDER      = 20;
  localparam int COUNTERS       = 21;

  localparam int TIME_BITS = 17;

  // deadline kinds
  localparam int DUE_RELAY    = 0;
  localparam int DUE_MAP      = 1;
  localparam int DUE_EARLIEST = 2;
  localparam int DUE_PRIM     = 3;

  logic clk, rst, clear;
  assign clk   = clk_core;
  assign rst   = rst_core;
  assign clear = resync_clear;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The deadlines, the map and the offset compare take local copies of the
  // CFG registers. These change only while no event is outstanding, so the
  // copies may lag a cycle, and the register file stays off the internal
  // paths. The configuration compare and the error line use the registers.
  logic [15:0] map_deadline, relay_deadline, prim_timeout, offset_limit, class_table;
  logic        window_5x5;
  logic [7:0]  absent;

  always_ff @(posedge clk) begin
    map_deadline   <= cfg.map_deadline;
    relay_deadline <= cfg.relay_deadline;
    prim_timeout   <= cfg.prim_timeout;
    offset_limit   <= cfg.offset_limit;
    class_table    <= cfg.class_table;
    window_5x5     <= cfg.window_5x5;
    absent         <= cfg.neighbor_absent;
  end

  // ==========================================================================
  // Time bases
  // ==========================================================================
  logic [TIME_BITS-1:0] now, now_us;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      now    <= '0;
      now_us <= '0;
    end else begin
      now <= now + 1'b1;
      if (us_tick) now_us <= now_us + 1'b1;
    end
  end

  // ==========================================================================
  // Event ring, one entry per accepted event in accept order
  // ==========================================================================
  // The ring is indexed apart from the slot so that a gap in the event
  // numbers after an overflow cannot break the event order of the lanes.
  // The entry fields are distributed RAM, copied once per read port.
  logic [4:0]                      tail;
  logic [11:0]                     entry_tag     [16];
  logic [SLOT_BITS-1:0]            entry_slot    [16];
  logic [TIME_BITS-1:0]            entry_time    [16];
  logic [TIME_BITS-1:0]            entry_time_us [16];
  logic [11:0]                     newest_tag;
  logic [4:0]                      history;
  logic [3:0]                      alloc_entry;
  logic                            alloc;

  assign alloc       = ev_accept && !clear;
  assign alloc_entry = tail[3:0];

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_tag[alloc_entry]     <= ev_number[11:0];
      entry_slot[alloc_entry]    <= ev_number[SLOT_BITS-1:0];
      entry_time[alloc_entry]    <= now;
      entry_time_us[alloc_entry] <= now_us;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tail       <= '0;
      newest_tag <= '0;
      history    <= '0;
    end else if (clear) begin
      tail    <= '0;
      history <= '0;
    end else if (alloc) begin
      newest_tag <= ev_number[11:0];
      tail       <= tail + 5'd1;
      if (history != 5'd16) history <= history + 5'd1;
    end
  end

  // entry overwritten by this accept while a pointer still holds it
  function automatic logic overrun(input logic [4:0] pointer, input logic [4:0] ring_tail);
    return pointer[3:0] == ring_tail[3:0] && pointer[4] != ring_tail[4];
  endfunction

  // Decisions and deadlines are pointers that pass the ring entries in
  // accept order, so an open entry is decided or due once its pointer has
  // moved past it. The comparison is spelled out in gates, because an adder
  // for each of the two dozen uses costs more than a few LUTs.
  function automatic logic passed(input logic [4:0] pointer, input logic [4:0] entry);
    logic high_greater, high_equal, low_greater;
    high_greater = (pointer[3] && !entry[3]) ||
                   (pointer[3] == entry[3] && pointer[2] && !entry[2]);
    high_equal   = pointer[3:2] == entry[3:2];
    low_greater  = (pointer[1] && !entry[1]) ||
                   (pointer[1] == entry[1] && pointer[0] && !entry[0]);
    return (pointer[4] ^ entry[4]) ^ (high_greater || (high_equal && low_greater));
  endfunction

  // ==========================================================================
  // Receivers
  // ==========================================================================
  // The flag lane keeps the tag and five payload words. A neighbor lane
  // keeps the tag and the longest payload it can take, the north or south
  // message on those lanes and the configuration message on the others.
  localparam int LONGEST_WORDS = 7;

  logic [LINK_LANES-1:0] lane_char_valid, lane_char_error, lane_char_comma;
  logic [LINK_LANES-1:0] lane_scan_active;
  logic                  scan_loadn, scan_move;

  logic        flag_end, flag_eof, flag_crc_ok;
  logic [3:0]  flag_words;
  logic [95:0] flag_payload;

  exchange_framer #(
    .CRC32       (1'b1),
    .KEEP_WORDS  (1 + FLAGS_WORDS),
    .MAX_WORDS   (FLAGS_WORDS + 3),
    .DWELL_CHARS (DWELL_CHARS)
  ) u_flag_rx (
    .clk                  (clk),
    .rst                  (rst),
    .pin                  (flag_lane),
    .locked               (flag_locked),
    .msg_end              (flag_end),
    .msg_eof              (flag_eof),
    .msg_crc_ok           (flag_crc_ok),
    .msg_words            (flag_words),
    .words                (flag_payload),
    .tag_taken            (),
    .idle_run             (),
    .scan_char_valid      (lane_char_valid[0]),
    .scan_char_error      (lane_char_error[0]),
    .scan_char_comma      (lane_char_comma[0]),
    .scan_active          (lane_scan_active[0]),
    .scan_loadn           (scan_loadn),
    .scan_move            (scan_move),
    .record_valid         (link_record_valid[0]),
    .record               (link_record[0]),
    .char_code_error      (link_code_error[0]),
    .char_disparity_error (link_disparity_error[0])
  );

  logic [3:0]       nbr_end, nbr_eof, nbr_crc_ok, nbr_tag_taken, nbr_idle_run;
  logic [3:0][3:0]  nbr_words;
  logic [95:0]      nbr_payload [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam int KEEP = (l == LINK_N || l == LINK_S) ? 1 + NS_WORDS : 1 + CONFIG_WORDS;
    logic [16*KEEP-1:0] kept;

    exchange_framer #(
      .CRC32       (1'b0),
      .KEEP_WORDS  (KEEP),
      .MAX_WORDS   (LONGEST_WORDS),
      .DWELL_CHARS (DWELL_CHARS)
    ) u_rx (
      .clk                  (clk),
      .rst                  (rst),
      .pin                  (neighbor_in[l]),
      .locked               (neighbor_locked[l]),
      .msg_end              (nbr_end[l]),
      .msg_eof              (nbr_eof[l]),
      .msg_crc_ok           (nbr_crc_ok[l]),
      .msg_words            (nbr_words[l]),
      .words                (kept),
      .tag_taken            (nbr_tag_taken[l]),
      .idle_run             (nbr_idle_run[l]),
      .scan_char_valid      (lane_char_valid[l + 1]),
      .scan_char_error      (lane_char_error[l + 1]),
      .scan_char_comma      (lane_char_comma[l + 1]),
      .scan_active          (lane_scan_active[l + 1]),
      .scan_loadn           (scan_loadn),
      .scan_move            (scan_move),
      .record_valid         (link_record_valid[l + 1]),
      .record               (link_record[l + 1]),
      .char_code_error      (link_code_error[l + 1]),
      .char_disparity_error (link_disparity_error[l + 1])
    );

    assign nbr_payload[l] = 96'(kept);
  end

  // ==========================================================================
  // Long delay scan
  // ==========================================================================
  // Only one lane is scanned at a time, so the five lanes share one scan.
  // The lane is taken from the registered request, and a request moved to
  // another lane without a gap drops the scan for a cycle to restart it.
  logic [LINK_LANES-1:0] scan_lane;
  logic                  scan_active, scan_result_valid;
  logic [6:0]            scan_result_tap;
  logic [15:0]           scan_result_count;

  // The scan's active follows its request by one cycle, so each lane's copy
  // is made from the request in a flip-flop of its own. Taken from the
  // shared active, the hold reached the far lanes too late for 160 MHz.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_lane        <= '0;
      lane_scan_active <= '0;
    end else begin
      scan_lane        <= link_scan_request;
      lane_scan_active <= link_scan_request & scan_lane;
    end
  end

  link_scan #(
    .SCAN_TAPS  (LINK_SCAN_TAPS),
    .COMMA_WAIT (1024),
    .SETTLE     (16)
  ) u_link_scan (
    .clk          (clk),
    .rst          (rst),
    .request      (|(link_scan_request & scan_lane)),
    .k            (scan_k),
    .char_valid   (|(lane_char_valid & scan_lane)),
    .char_error   (|(lane_char_error & scan_lane)),
    .char_comma   (|(lane_char_comma & scan_lane)),
    .active       (scan_active),
    .delay_loadn  (scan_loadn),
    .delay_move   (scan_move),
    .result_valid (scan_result_valid),
    .result_tap   (scan_result_tap),
    .result_count (scan_result_count)
  );

  assign link_scan_result_valid = {LINK_LANES{scan_result_valid}} & scan_lane;
  assign link_scan_result_tap   = {LINK_LANES{scan_result_tap}};
  assign link_scan_result_count = {LINK_LANES{scan_result_count}};

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (lane_scan_active != ({LINK_LANES{scan_active}} & scan_lane))
      $error("flag_exchange: lane scan hold differs from the shared scan");
  end
`endif

  // ==========================================================================
  // Message checks
  // ==========================================================================
  // Type, length and CRC are judged a cycle after each word and registered,
  // so that a message's end only has to meet its EOF. The last word before
  // the EOF comes at least ten cycles earlier.
  //
  // A bad message on the flag lane is given to the kind its length names.
  // One of any other length counts against both kinds. A message longer
  // than flags is closed at eight words by the receiver and so reads as a
  // bad flags message.
  logic [3:0]  flag_type;
  logic [11:0] flag_tag, prim_tag;
  logic [63:0] prim_words;
  logic        prims_format, flags_length, prims_length;
  logic        flags_form, prims_form;
  logic [2:0]  prim_index;

  assign flag_type  = flag_payload[15:12];
  assign flag_tag   = flag_payload[11:0];
  assign prim_tag   = flag_payload[11:0];
  assign prim_words = flag_payload[16 +: 64];
  assign prim_index = prim_words[15:13];

  always_comb begin
    prims_format = prim_index < 3'(PRIM_MESSAGES);
    for (int k = 0; k < PRIM_WORDS; k++)
      if (prim_words[16*k + 11 +: 5] != {prim_index, 2'(k)}) prims_format = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flags_length <= 1'b0;
      prims_length <= 1'b0;
      flags_form   <= 1'b0;
      prims_form   <= 1'b0;
    end else begin
      flags_length <= flag_words == 4'(FLAGS_WORDS + 3);
      prims_length <= flag_words == 4'(PRIM_WORDS + 3);
      flags_form   <= flag_crc_ok && flag_words == 4'(FLAGS_WORDS + 3) && flag_type == MSG_FLAGS;
      prims_form   <= flag_crc_ok && flag_words == 4'(PRIM_WORDS + 3) &&
                      flag_type == MSG_PRIMITIVES && prims_format;
    end
  end

  logic flags_ok, prims_ok, flags_msg, prims_msg, flag_bad;
  assign flags_ok  = flag_eof && flags_form;
  assign prims_ok  = flag_eof && prims_form;
  assign flag_bad  = flag_end && !flags_ok && !prims_ok;
  assign flags_msg = flag_end && (flags_ok || !prims_length);
  assign prims_msg = flag_end && (prims_ok || !flags_length);

  // A neighbor lane takes event messages of its own kind into the event
  // order. Configuration messages, test messages and well-framed messages
  // of release 1.1 stay out of it, and everything else is bad.
  localparam logic [3:0] MSG_TEST   = 4'h7;
  localparam int         TEST_WORDS = 5;

  // The three forms kept out of the order are registered once more as one,
  // so the order sees a message's end through a single LUT.
  logic [3:0] event_next, config_next, test_next, older_next;
  logic [3:0] event_form, config_form, test_form, older_form, aside_form;
  logic [3:0] nbr_ok, config_ok, test_ok, older_ok, nbr_bad, nbr_valid;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l == LINK_N || l == LINK_S)
        event_next[l] = nbr_crc_ok[l] && nbr_words[l] == 4'(NS_WORDS + 2) &&
                        nbr_payload[l][15:12] == MSG_NEIGHBOR_NS;
      else
        event_next[l] = nbr_crc_ok[l] && nbr_words[l] == 4'(EW_WORDS + 2) &&
                        nbr_payload[l][15:12] == MSG_NEIGHBOR_EW;
      config_next[l] = nbr_crc_ok[l] && nbr_words[l] == 4'(CONFIG_WORDS + 2) &&
                       nbr_payload[l][15:12] == MSG_CONFIG;
      test_next[l]   = nbr_crc_ok[l] && nbr_words[l] == 4'(TEST_WORDS + 2) &&
                       nbr_payload[l][15:12] == MSG_TEST;
      older_next[l]  = (nbr_words[l] == 4'(OLD_EW_WORDS + 3) &&
                        nbr_payload[l][15:12] == MSG_OLD_EW) ||
                       (nbr_words[l] == 4'(OLD_NS_WORDS + 3) &&
                        nbr_payload[l][15:12] == MSG_OLD_NS);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_form  <= '0;
      config_form <= '0;
      test_form   <= '0;
      older_form  <= '0;
      aside_form  <= '0;
    end else begin
      event_form  <= event_next;
      config_form <= config_next;
      test_form   <= test_next;
      older_form  <= older_next;
      aside_form  <= config_next | test_next | older_next;
    end
  end

  assign nbr_ok    = nbr_eof & event_form;
  assign config_ok = nbr_eof & config_form;
  assign test_ok   = nbr_eof & test_form;
  assign older_ok  = nbr_eof & older_form;
  assign nbr_bad   = nbr_end & ~(nbr_eof & (event_form | aside_form));
  assign nbr_valid = nbr_end & ~(nbr_eof & aside_form);

  // ==========================================================================
  // Lane decisions
  // ==========================================================================
  // order 0 is the own flags, 1 the primitives, 2 to 5 neighbor lanes 0 to 3
  logic [5:0]        lane_locked, order_valid, order_good, order_completes;
  logic [11:0]       order_tag [6];
  logic [5:0]        order_finalize, order_expire;
  logic [5:0][4:0]   order_pointer, order_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][4:0]   order_due;                      // primitives only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]        order_advance, order_present;
  logic [5:0]        head_passed, head_present;
  logic              grant_own, grant_east, grant_west;
  logic              report_present;
  logic [4:0]        grant_pointer;
  logic [3:0]        head_entry, grant_entry, prim_report_entry;
  logic [5:0]        hit, drop_stale, drop_late, order_busy;
  logic [5:0][3:0]   hit_entry;
  logic              map_make;
  logic [4:0]        map_head;
  logic              prim_expire;
  logic [3:0][4:0]   deadline_scan;
  logic [5:0]        prim_mask_now;
  logic [11:0]       prim_due_tag;

  always_comb begin
    lane_locked     = {neighbor_locked, flag_locked, flag_locked};
    order_valid     = {nbr_valid, prims_msg, flags_msg};
    order_good      = {nbr_ok, prims_ok, flags_ok};
    order_tag[0]    = flag_tag;
    order_tag[1]    = prim_tag;
    for (int l = 0; l < 4; l++) order_tag[l + 2] = nbr_payload[l][11:0];
    order_completes = 6'b111111;
    order_completes[1] = &(prim_mask_now | (6'd1 << prim_index));
    order_finalize  = {4'b1111, 1'b0, 1'b1} & {6{map_make}};
    order_expire    = {4'b0, prim_expire, 1'b0};
  end

  assign prim_due_tag = entry_tag[order_due[1][3:0]];

  // The map, the transmitters and the primitives report see each lane's
  // decisions through order_seen, the pointer a cycle late. The decision
  // bit and the store of an entry are written a cycle after its pointer
  // moves, so an entry is never seen passed before both are written, also
  // when a deadline acts in the cycle after a hit.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)        order_seen <= '0;
    else if (clear) order_seen <= '0;
    else            order_seen <= order_pointer;
  end

  for (genvar i = 0; i < 6; i++) begin : g_order
    // Each entry is written once, after the pointer passes it, and read only
    // once order_seen is past it, so nothing needs clearing.
    (* ram_style = "distributed" *) logic present_ram [16];
    logic       present_write, present_value;
    logic [3:0] present_entry;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        present_write <= 1'b0;
        present_value <= 1'b0;
        present_entry <= '0;
      end else begin
        present_write <= order_advance[i];
        present_value <= order_present[i];
        present_entry <= order_pointer[i][3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (present_write) present_ram[present_entry] <= present_value;
    end

    assign head_passed[i]  = passed(order_seen[i], map_head);
    assign head_present[i] = head_passed[i] && present_ram[head_entry];

    if (i == 0 || i == LINK_E + 2 || i == LINK_W + 2) begin : g_grant
      logic grant_present;
      assign grant_present = passed(order_seen[i], grant_pointer) && present_ram[grant_entry];
      if (i == 0) begin : g_own
        assign grant_own = grant_present;
      end else if (i == LINK_E + 2) begin : g_east
        assign grant_east = grant_present;
      end else begin : g_west
        assign grant_west = grant_present;
      end
    end

    if (i == 1) begin : g_report
      assign report_present = present_ram[prim_report_entry];
    end

    exchange_order #(.PRIMITIVES (i == 1)) u_order (
      .clk             (clk),
      .rst             (rst),
      .clear           (clear),
      .locked          (lane_locked[i]),
      .alloc           (alloc),
      .tail            (tail),
      .pointer_tag     (entry_tag[order_pointer[i][3:0]]),
      .newest_tag      (newest_tag),
      .history         (history),
      .msg_valid       (order_valid[i]),
      .msg_good        (order_good[i]),
      .msg_tag         (order_tag[i]),
      .hit_completes   (order_completes[i]),
      .due_tag         (prim_due_tag),
      .finalize        (order_finalize[i]),
      .finalize_entry  (map_head),
      .expire          (order_expire[i]),
      .pointer         (order_pointer[i]),
      .due             (order_due[i]),
      .advance         (order_advance[i]),
      .advance_present (order_present[i]),
      .hit             (hit[i]),
      .hit_entry       (hit_entry[i]),
      .drop_stale      (drop_stale[i]),
      .drop_late       (drop_late[i]),
      .busy            (order_busy[i])
    );
  end

  // ==========================================================================
  // Flag and part stores, one entry per ring entry
  // ==========================================================================
  // Distributed RAM with one read port, shared by the map and the four
  // transmitters. The map has priority.
  logic [71:0] own_store   [16];
  logic [62:0] north_store [16];
  logic [24:0] east_store  [16];
  logic [62:0] south_store [16];
  logic [24:0] west_store  [16];

  // A hit is written a cycle after its decision, as is its decision bit.
  // The payload buffers hold still for far longer.
  logic [5:0]      stored;
  logic [5:0][3:0] stored_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stored       <= '0;
      stored_entry <= '0;
    end else begin
      stored       <= hit;
      stored_entry <= hit_entry;
    end
  end

  // A north or south store entry is {east valid, west valid, own valid,
  // east corner, west corner, own rows}, the message's zero bits left out.
  logic [62:0] north_entry, south_entry;

  assign north_entry = {nbr_payload[LINK_N][16 + 73], nbr_payload[LINK_N][16 + 72],
                        nbr_payload[LINK_N][16 + 36], nbr_payload[LINK_N][16 + 48 +: 24],
                        nbr_payload[LINK_N][16 +: 36]};
  assign south_entry = {nbr_payload[LINK_S][16 + 73], nbr_payload[LINK_S][16 + 72],
                        nbr_payload[LINK_S][16 + 36], nbr_payload[LINK_S][16 + 48 +: 24],
                        nbr_payload[LINK_S][16 +: 36]};

  always_ff @(posedge clk) begin
    if (stored[0]) own_store[stored_entry[0]]   <= flag_payload[16 +: 72];
    if (stored[2]) north_store[stored_entry[2]] <= north_entry;
    if (stored[3]) east_store[stored_entry[3]]  <= nbr_payload[LINK_E][16 +: 25];
    if (stored[4]) south_store[stored_entry[4]] <= south_entry;
    if (stored[5]) west_store[stored_entry[5]]  <= nbr_payload[LINK_W][16 +: 25];
  end

  logic [3:0]  read_entry;
  logic [71:0] own_read;
  logic [24:0] east_read, west_read;
  logic [62:0] north_read, south_read;

  assign own_read   = own_store[read_entry];
  assign east_read  = east_store[read_entry];
  assign west_read  = west_store[read_entry];
  assign north_read = north_store[map_head[3:0]];
  assign south_read = south_store[map_head[3:0]];

  // ==========================================================================
  // Primitives store and decisions
  // ==========================================================================
  logic [5:0]       prim_mask;
  logic [4:0]       prim_mask_pointer;
  logic [15:0]      prim_store [512];
  logic [2:0]       prim_write_left;
  logic [8:0]       prim_write_address;
  logic [63:0]      prim_write_words;

  // Primitives are only ever taken for the pointer's entry, so one mask
  // serves, emptied whenever the pointer moves.
  assign prim_mask_now = (prim_mask_pointer == order_pointer[1]) ? prim_mask : '0;
  assign prim_expire   = order_pointer[1] != tail &&
                         passed(deadline_scan[DUE_PRIM], order_pointer[1]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prim_mask          <= '0;
      prim_mask_pointer  <= '0;
      prim_write_left    <= '0;
      prim_write_address <= '0;
      prim_write_words   <= '0;
    end else begin
      prim_mask_pointer <= order_pointer[1];
      if (clear || prim_mask_pointer != order_pointer[1])
        prim_mask <= '0;
      else if (stored[1])
        prim_mask <= prim_mask | (6'd1 << prim_index);

      if (stored[1]) begin
        prim_write_left    <= 3'(PRIM_WORDS);
        prim_write_address <= {entry_slot[stored_entry[1]], prim_index, 2'b00};
        prim_write_words   <= prim_words;
      end else if (prim_write_left != '0) begin
        prim_write_left    <= prim_write_left - 3'd1;
        prim_write_address <= prim_write_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prim_write_left != '0)
      prim_store[prim_write_address] <= prim_write_words[16*prim_write_address[1:0] +: 16];
    prim_rd_data <= prim_store[{prim_rd_slot, prim_rd_tower}];
  end

  // Decisions are reported to the slots in event order, one per cycle.
  logic [4:0] prim_report;
  logic       prim_report_valid;

  assign prim_report_entry = prim_report[3:0];
  assign prim_report_valid = prim_report != order_seen[1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prim_report  <= '0;
      prim_done    <= '0;
      prim_missing <= '0;
    end else if (clear) begin
      prim_report  <= '0;
      prim_done    <= '0;
      prim_missing <= '0;
    end else begin
      if (alloc) begin
        prim_done[ev_number[SLOT_BITS-1:0]]    <= 1'b0;
        prim_missing[ev_number[SLOT_BITS-1:0]] <= 1'b0;
      end
      if (prim_report_valid) begin
        prim_report                                <= prim_report + 5'd1;
        prim_done[entry_slot[prim_report_entry]]    <= 1'b1;
        prim_missing[entry_slot[prim_report_entry]] <= !report_present;
      end
    end
  end

  // ==========================================================================
  // Deadlines
  // ==========================================================================
  // A map is never made earlier than this after its accept, even with every
  // input decided at once (lanes down, neighbors absent), because the
  // readout takes up to about a dozen cycles to record the reservation and
  // would drop a map that comes before it.
  localparam logic [15:0] MAP_EARLIEST = 16'd32;

  logic [3:0]       deadline_entry;
  logic [3:0][15:0] deadline_limit;

  always_comb begin
    deadline_limit[DUE_RELAY]    = relay_deadline;
    deadline_limit[DUE_MAP]      = map_deadline;
    deadline_limit[DUE_EARLIEST] = MAP_EARLIEST;
    deadline_limit[DUE_PRIM]     = prim_timeout;
  end

  exchange_deadline #(
    .TIME_BITS (TIME_BITS),
    .KINDS     (4),
    .SLOW      (4'(1 << DUE_PRIM))
  ) u_deadline (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .alloc        (alloc),
    .tail         (tail),
    .now          (now),
    .now_us       (now_us),
    .limit        (deadline_limit),
    .scan_entry   (deadline_entry),
    .scan_time    (entry_time[deadline_entry]),
    .scan_time_us (entry_time_us[deadline_entry]),
    .scan         (deadline_scan)
  );

  // ==========================================================================
  // Map head
  // ==========================================================================
  logic       need_north, need_south;
  logic       head_open, head_decided, head_deadline;

  assign need_north = !(absent[PART_N] && absent[PART_NE] && absent[PART_NW]);
  assign need_south = !(absent[PART_S] && absent[PART_SE] && absent[PART_SW]);
  assign head_entry = map_head[3:0];
  assign head_open  = map_head != tail;

  assign head_decided = head_passed[0] && (head_passed[2] || !need_north) &&
                        (head_passed[3] || absent[PART_E]) &&
                        (head_passed[4] || !need_south) && (head_passed[5] || absent[PART_W]);
  assign head_deadline = passed(deadline_scan[DUE_MAP], map_head);

  // The head's readiness is registered to keep the decision off the walkers'
  // paths. It only ever turns from 0 to 1 for one head, so it is still true
  // a cycle later, but a head that has just moved waits a cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      map_head <= '0;
      map_make <= 1'b0;
    end else if (clear) begin
      map_head <= '0;
      map_make <= 1'b0;
    end else begin
      map_make <= head_open &&
                  ((head_decided && passed(deadline_scan[DUE_EARLIEST], map_head)) || head_deadline)
                  && !map_make;
      if (map_make) map_head <= map_head + 5'd1;
    end
  end

  // snapshot of the head's inputs, the stores read in the same cycle
  logic                 merge_start, merge_deadline, merge_prims_missing, merge_own_ok;
  logic [SLOT_BITS-1:0] merge_slot;
  logic [71:0]          merge_own;
  logic [7:0]           merge_part_ok;
  logic [59:0]          merge_north, merge_south;
  logic [23:0]          merge_east, merge_west;
  logic [7:0]           part_ok_now;

  always_comb begin
    part_ok_now          = '0;
    part_ok_now[PART_N]  = head_present[2] && north_read[60];
    part_ok_now[PART_NW] = head_present[2] && north_read[61];
    part_ok_now[PART_NE] = head_present[2] && north_read[62];
    part_ok_now[PART_E]  = head_present[3] && east_read[24];
    part_ok_now[PART_S]  = head_present[4] && south_read[60];
    part_ok_now[PART_SW] = head_present[4] && south_read[61];
    part_ok_now[PART_SE] = head_present[4] && south_read[62];
    part_ok_now[PART_W]  = head_present[5] && west_read[24];
    part_ok_now          = part_ok_now & ~absent;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      merge_start         <= 1'b0;
      merge_deadline      <= 1'b0;
      merge_prims_missing <= 1'b0;
      merge_own_ok        <= 1'b0;
      merge_slot          <= '0;
      merge_own           <= '0;
      merge_part_ok       <= '0;
      merge_north         <= '0;
      merge_south         <= '0;
      merge_east          <= '0;
      merge_west          <= '0;
    end else begin
      merge_start <= map_make && !clear;
      if (map_make) begin
        merge_deadline      <= !head_decided;
        merge_prims_missing <= head_passed[1] && !head_present[1];
        merge_own_ok        <= head_present[0];
        merge_slot          <= entry_slot[head_entry];
        merge_own           <= own_read;
        merge_part_ok       <= part_ok_now;
        merge_north         <= north_read[59:0];
        merge_south         <= south_read[59:0];
        merge_east          <= east_read[23:0];
        merge_west          <= west_read[23:0];
      end
    end
  end

  exchange_map u_map (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .start         (merge_start),
    .slot          (merge_slot),
    .at_deadline   (merge_deadline),
    .prims_missing (merge_prims_missing),
    .class_table   (class_table),
    .window_5x5    (window_5x5),
    .absent        (absent),
    .own_ok        (merge_own_ok),
    .own_flags     (merge_own),
    .part_ok       (merge_part_ok),
    .north         (merge_north),
    .east          (merge_east),
    .south         (merge_south),
    .west          (merge_west),
    .map_valid     (map_valid),
    .map_slot      (map_slot),
    .map           (map),
    .map_status    (map_status)
  );

  // ==========================================================================
  // Transmitters
  // ==========================================================================
  // Each lane sends one message per ring entry in order. A message is opened
  // as soon as its entry exists and the lane is free, and its start word
  // and tag go out while the body waits. East and west release the body
  // once the own flags are decided. North and south release the own rows
  // then, and the relayed corners once the west and east parts are decided
  // and the own rows have gone. Every part goes at the relay deadline at the
  // latest, and a pick that finds both north or south steps due takes both.
  //
  // Requests are registered and one lane is picked, east and west bodies
  // first, then corner steps, then own rows, so that the own rows never
  // delay a side body. The picked entry reads the stores in the next cycle
  // that the map leaves free, into a stage register, and the part is
  // released a cycle later. A lane is not asked again until its part is
  // taken. A pick whose entry an accept overwrites in the same cycle is
  // dropped. A held message whose entry is overwritten, or that a resync
  // leaves behind, is closed with every part not yet released invalid.
  logic [4:0]  send_pointer [4];
  logic [3:0]  send_open, send_due, own_ready, corner_ready;
  logic [3:0]  tx_busy, tx_held, own_waiting, corner_waiting;
  logic [3:0]  tx_open, tx_open_config, release_own, release_corner, tx_close, close_now;
  logic [3:0]  own_go, corner_go, asking;
  logic [3:0]  request, request_own, request_corner, request_late;
  logic [3:0]  launching, closing, abandon, lane_overrun, config_start;
  logic [1:0]  pick_lane, grant_lane;
  logic        pick, pick_kept, pick_final, picked, grant, grant_late;
  logic        pick_overrun;
  logic        grant_step_own, grant_step_corner;

  // The decisions a lane waits for are registered from the event orders'
  // pointers, which move a cycle ahead of order_seen, so the flags agree
  // with what the map sees. A flag is a cycle stale only after its lane's
  // pointer moves, while the lane sends or closes and makes no request. The
  // lane's open is registered too. An accept sets it at once, so the tag
  // leaves as early as from the ring compare, and a resync clears it, so no
  // message opens for an entry that the resync took away.
  logic [3:0] send_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      send_ready   <= '0;
      own_ready    <= '0;
      corner_ready <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        send_ready[l]   <= alloc || (!clear && send_pointer[l] != tail);
        own_ready[l]    <= passed(order_pointer[0], send_pointer[l]);
        corner_ready[l] <= (passed(order_pointer[5], send_pointer[l]) || absent[PART_W]) &&
                           (passed(order_pointer[3], send_pointer[l]) || absent[PART_E]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      send_open[l]    = send_pointer[l] != tail;
      send_due[l]     = passed(deadline_scan[DUE_RELAY], send_pointer[l]);
      own_go[l]       = own_waiting[l] && (own_ready[l] || send_due[l]);
      corner_go[l]    = corner_waiting[l] &&
                        (send_due[l] || (corner_ready[l] && (!own_waiting[l] || own_go[l])));
      lane_overrun[l] = overrun(send_pointer[l], tail);
      abandon[l]      = alloc && lane_overrun[l];
    end

    grant       = picked && !map_make;
    grant_entry = grant_pointer[3:0];
    read_entry  = map_make ? head_entry : grant_entry;

    // release order
    pick_lane = '0;
    if      (request[LINK_E])        pick_lane = 2'(LINK_E);
    else if (request[LINK_W])        pick_lane = 2'(LINK_W);
    else if (request_corner[LINK_N]) pick_lane = 2'(LINK_N);
    else if (request_corner[LINK_S]) pick_lane = 2'(LINK_S);
    else if (request[LINK_N])        pick_lane = 2'(LINK_N);
    else                             pick_lane = 2'(LINK_S);
    pick         = request != '0 && (!picked || grant);
    pick_overrun = lane_overrun[pick_lane];
    pick_kept    = pick && !(alloc && pick_overrun);
    pick_final   = pick_lane == 2'(LINK_E) || pick_lane == 2'(LINK_W) || request_corner[pick_lane];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) send_pointer[l] <= '0;
      request           <= '0;
      request_own       <= '0;
      request_corner    <= '0;
      request_late      <= '0;
      launching         <= '0;
      closing           <= '0;
      picked            <= 1'b0;
      grant_lane        <= '0;
      grant_pointer     <= '0;
      grant_late        <= 1'b0;
      grant_step_own    <= 1'b0;
      grant_step_corner <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++)
        closing[l] <= (tx_held[l] || tx_open[l]) && !close_now[l] && !tx_close[l] &&
                      (closing[l] || abandon[l] || clear);

      if (clear) begin
        for (int l = 0; l < 4; l++) send_pointer[l] <= '0;
        request        <= '0;
        request_own    <= '0;
        request_corner <= '0;
        request_late   <= '0;
        launching      <= '0;
        picked         <= 1'b0;
      end else begin
        if (pick) begin
          picked            <= pick_kept;
          grant_lane        <= pick_lane;
          grant_pointer     <= send_pointer[pick_lane];
          grant_late        <= request_late[pick_lane];
          grant_step_own    <= request_own[pick_lane];
          grant_step_corner <= request_corner[pick_lane];
        end else if (grant) begin
          picked <= 1'b0;
        end
        for (int l = 0; l < 4; l++) begin
          if (abandon[l] || (pick && pick_final && pick_lane == 2'(l)))
            send_pointer[l] <= send_pointer[l] + 5'd1;
          if (pick && pick_lane == 2'(l) && !abandon[l])                  launching[l] <= 1'b1;
          else if (release_own[l] || release_corner[l] || tx_close[l]) launching[l] <= 1'b0;
          request[l]        <= asking[l] && (own_go[l] || corner_go[l]);
          request_own[l]    <= asking[l] && own_go[l];
          request_corner[l] <= asking[l] && corner_go[l];
          request_late[l]   <= (own_go[l] && !own_ready[l]) || (corner_go[l] && !corner_ready[l]);
        end
      end
    end
  end

  // stage: the granted entry's stores and decisions, parts not present as
  // zero
  logic        stage_valid, stage_late;
  logic [1:0]  stage_lane;
  logic [3:0]  stage_own, stage_corner;
  logic        own_ok_tx, west_ok_tx, east_ok_tx;
  logic        west_ok_now, east_ok_now;
  logic [71:0] own_tx;
  logic [23:0] west_tx, east_tx;

  assign west_ok_now = grant_west && west_read[24] && !absent[PART_W];
  assign east_ok_now = grant_east && east_read[24] && !absent[PART_E];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_late   <= 1'b0;
      stage_own    <= '0;
      stage_corner <= '0;
      stage_lane   <= '0;
      own_ok_tx    <= 1'b0;
      west_ok_tx   <= 1'b0;
      east_ok_tx   <= 1'b0;
    end else begin
      stage_valid <= grant && !clear;
      for (int l = 0; l < 4; l++) begin
        stage_own[l]    <= grant && !clear && grant_step_own && grant_lane == 2'(l);
        stage_corner[l] <= grant && !clear && grant_step_corner && grant_lane == 2'(l);
      end
      if (grant) begin
        stage_late   <= grant_late;
        stage_lane   <= grant_lane;
        own_ok_tx    <= grant_own;
        west_ok_tx   <= west_ok_now;
        east_ok_tx   <= east_ok_now;
      end
    end
  end

  // The stores are staged as read, and a part not present is zeroed only in
  // the body, where the mask shares a LUT with the transmitter's word load.
  // Zeroing at the stage, as a synchronous clear, put the whole decision in
  // front of the clear inputs of 120 flip-flops.
  always_ff @(posedge clk) begin
    if (grant) begin
      own_tx  <= own_read;
      west_tx <= west_read[23:0];
      east_tx <= east_read[23:0];
    end
  end

  // message parts
  logic [47:0] own_north, own_south;
  logic [31:0] corner_north, corner_south;
  logic [31:0] body_east, body_west;
  logic [71:0] own_sent;
  logic [23:0] west_sent, east_sent;

  always_comb begin
    own_sent     = own_ok_tx  ? own_tx  : '0;
    west_sent    = west_ok_tx ? west_tx : '0;
    east_sent    = east_ok_tx ? east_tx : '0;
    own_north    = {11'b0, own_ok_tx, own_sent[71:36]};
    own_south    = {11'b0, own_ok_tx, own_sent[35:0]};
    corner_north = {6'b0, east_ok_tx, west_ok_tx, east_sent[23:12], west_sent[23:12]};
    corner_south = {6'b0, east_ok_tx, west_ok_tx, east_sent[11:0], west_sent[11:0]};
    body_east    = '0;
    body_west    = '0;
    body_east[24] = own_ok_tx;
    body_west[24] = own_ok_tx;
    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < 2; j++) begin
        body_east[3*(2*row + j) +: 3] = own_sent[3*(COLS*row + COLS - 2 + j) +: 3];
        body_west[3*(2*row + j) +: 3] = own_sent[3*(COLS*row + j) +: 3];
      end
    release_own    = stage_own;
    release_corner = stage_corner;
    for (int l = 0; l < 4; l++) begin
      tx_open[l]   = !tx_busy[l] && send_ready[l] && !clear && !config_start[l];
      close_now[l] = tx_held[l] && !release_own[l] && !release_corner[l] && !tx_close[l] &&
                     (clear || (!launching[l] &&
                                (abandon[l] || (closing[l] && !(pick && pick_lane == 2'(l))))));
      asking[l]    = tx_held[l] && !launching[l] && !closing[l] && !abandon[l] && !clear &&
                     !tx_close[l] && !(pick && pick_lane == 2'(l));
    end
  end

  // A close is registered to keep the accept and the ring compare off the
  // transmitters' word registers. No request is made for the lane from the
  // cycle of the decision until the close is taken, and a close that finds
  // a part on its way waits for it in closing, as does a message opened in
  // the cycle its entry is overwritten.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) tx_close <= '0;
    else     tx_close <= close_now;
  end

  // ==========================================================================
  // Test messages
  // ==========================================================================
  // The counts take each input's sorting a cycle late, from registers, with
  // its lock, the clear and the latch delayed alike, so a clear or a latch
  // meets the same message as it would undelayed.
  logic             test_sending, test_clear, test_take;
  logic [3:0]       test_locked, test_good, test_other, test_bad;
  logic [3:0][11:0] test_sequence;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_sending  <= 1'b0;
      test_clear    <= 1'b0;
      test_take     <= 1'b0;
      test_locked   <= '0;
      test_good     <= '0;
      test_other    <= '0;
      test_bad      <= '0;
      test_sequence <= '0;
    end else begin
      test_sending <= test_mode;
      test_clear   <= counter_clear;
      test_take    <= test_latch;
      test_locked  <= neighbor_locked;
      test_good    <= test_ok;
      test_other   <= nbr_ok | config_ok | older_ok;
      test_bad     <= nbr_bad;
      for (int l = 0; l < 4; l++) test_sequence[l] <= nbr_payload[l][11:0];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_test
    test_message_counts u_counts (
      .clk             (clk),
      .rst             (rst),
      .locked          (test_locked[l]),
      .good_test       (test_good[l]),
      .sequence_number (test_sequence[l]),
      .good_other      (test_other[l]),
      .bad             (test_bad[l]),
      .clear           (test_clear),
      .latch           (test_take),
      .good_latched    (test_counts[l][0]),
      .bad_latched     (test_counts[l][1]),
      .lost_latched    (test_counts[l][2])
    );
  end

  // ==========================================================================
  // Configuration messages
  // ==========================================================================
  // While the core is not running, every output is due a configuration
  // message each 1,024 cycles. It is started once the lane is free and no
  // event message waits to open, and opens in the next cycle, ahead of any
  // event message that appears then. The start and the settings are
  // registered, so the message carries the settings of the start cycle and
  // the ring compares stay off the transmitters. None starts in the test
  // mode, and one started as the mode is set is dropped.
  logic [9:0]       config_timer;
  logic [3:0]       config_due;
  logic [15:0]      sent_map, sent_relay, sent_class;
  logic             sent_window;
  logic [7:0]       sent_absent;
  logic [3:0][63:0] config_body;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      config_timer <= '0;
      config_due   <= '0;
      config_start <= '0;
      sent_map     <= '0;
      sent_relay   <= '0;
      sent_class   <= '0;
      sent_window  <= 1'b0;
      sent_absent  <= '0;
    end else begin
      config_timer <= config_timer + 10'd1;
      for (int l = 0; l < 4; l++)
        config_start[l] <= config_due[l] && !config_start[l] && !tx_busy[l] && !send_open[l] &&
                           !running && !clear && !test_sending;
      if (running) config_due <= '0;
      else         config_due <= (config_due | {4{config_timer == '1}}) & ~config_start;
      sent_map    <= cfg.map_deadline;
      sent_relay  <= cfg.relay_deadline;
      sent_class  <= cfg.class_table;
      sent_window <= cfg.window_5x5;
      sent_absent <= cfg.neighbor_absent;
    end
  end

  assign tx_open_config = config_start & ~{4{running || test_sending}};

  // last word: bit 0 WINDOW bit 0, bit 4 near, bit 5 west, bit 6 east
  logic [3:0][2:0] config_absent;

  assign config_absent[LINK_N] = {sent_absent[PART_E], sent_absent[PART_W], sent_absent[PART_N]};
  assign config_absent[LINK_E] = {2'b00, sent_absent[PART_E]};
  assign config_absent[LINK_S] = {sent_absent[PART_E], sent_absent[PART_W], sent_absent[PART_S]};
  assign config_absent[LINK_W] = {2'b00, sent_absent[PART_W]};

  for (genvar l = 0; l < 4; l++) begin : g_config
    assign config_body[l] = {9'b0, config_absent[l], 3'b0, sent_window, sent_class, sent_relay,
                             sent_map};
  end

  // ==========================================================================
  // Lanes out
  // ==========================================================================
  for (genvar l = 0; l < 4; l++) begin : g_tx
    localparam logic       LONG     = (l == LINK_N || l == LINK_S);
    localparam logic [3:0] TAG_TYPE = LONG ? MSG_NEIGHBOR_NS : MSG_NEIGHBOR_EW;
    localparam int OWN_BITS = LONG ? 16 * NS_OWN_WORDS : 16 * EW_WORDS;
    logic [OWN_BITS-1:0] own_body;
    logic [31:0]         corner_body;

    assign own_body    = (l == LINK_N) ? OWN_BITS'(own_north) :
                         (l == LINK_E) ? OWN_BITS'(body_east) :
                         (l == LINK_S) ? OWN_BITS'(own_south) : OWN_BITS'(body_west);
    assign corner_body = (l == LINK_N) ? corner_north : corner_south;

    exchange_tx #(.LONG (LONG)) u_tx (
      .clk            (clk),
      .rst            (rst),
      .open           (tx_open[l]),
      .open_config    (tx_open_config[l]),
      .test_mode      (test_sending),
      .tag_word       ({TAG_TYPE, entry_tag[send_pointer[l][3:0]]}),
      .config_body    (config_body[l]),
      .release_own    (release_own[l]),
      .release_corner (release_corner[l]),
      .close          (tx_close[l]),
      .own_body       (own_body),
      .corner_body    (corner_body),
      .busy           (tx_busy[l]),
      .held           (tx_held[l]),
      .own_waiting    (own_waiting[l]),
      .corner_waiting (corner_waiting[l]),
      .pin            (neighbor_out[l])
    );
  end

  // ==========================================================================
  // Configuration agreement
  // ==========================================================================
  // Each lane keeps its last good configuration message and whether a
  // message of release 1.1 came. Both go on a core reset, and while the
  // lane is unlocked with the core not running, so that a lane reseated in
  // a run keeps what it had.
  logic [3:0]       config_seen, config_older, config_format;
  logic [3:0][15:0] config_map, config_relay, config_class;
  logic [3:0]       config_bits [4];   // east, west, near, window

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      config_seen   <= '0;
      config_older  <= '0;
      config_format <= '0;
      config_map    <= '0;
      config_relay  <= '0;
      config_class  <= '0;
      for (int l = 0; l < 4; l++) config_bits[l] <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!neighbor_locked[l] && !running) begin
          config_seen[l]  <= 1'b0;
          config_older[l] <= 1'b0;
        end else begin
          if (older_ok[l]) config_older[l] <= 1'b1;
          if (config_ok[l]) begin
            config_seen[l]   <= 1'b1;
            config_format[l] <= nbr_payload[l][11:0] == CONFIG_FORMAT;
            config_map[l]    <= nbr_payload[l][16 +: 16];
            config_relay[l]  <= nbr_payload[l][32 +: 16];
            config_class[l]  <= nbr_payload[l][48 +: 16];
            config_bits[l]   <= {nbr_payload[l][64 + 6], nbr_payload[l][64 + 5],
                                 nbr_payload[l][64 + 4], nbr_payload[l][64]};
          end
        end
      end
    end
  end

  // compare with the own settings, then state, latch and report
  logic [5:0]      differs [4];   // absence, class, window, relay, map, version
  logic [3:0]      compared_seen, compared_older;
  logic [7:0]      live_status [4];
  logic [7:0]      latched_status [4];
  logic [3:0]      latched, lane_present;
  logic            config_error_before;

  // The north and south messages name the sender's west and east
  // neighbors, this board's corners on that side.
  logic [7:0] own_absent;
  logic [3:0] absence_differs;

  assign own_absent   = cfg.neighbor_absent;
  assign lane_present = {!own_absent[PART_W],
                         !(own_absent[PART_S] && own_absent[PART_SE] && own_absent[PART_SW]),
                         !own_absent[PART_E],
                         !(own_absent[PART_N] && own_absent[PART_NE] && own_absent[PART_NW])};

  assign absence_differs[LINK_N] = config_bits[LINK_N][1] || own_absent[PART_N] ||
                                   config_bits[LINK_N][2] != own_absent[PART_NW] ||
                                   config_bits[LINK_N][3] != own_absent[PART_NE];
  assign absence_differs[LINK_E] = config_bits[LINK_E][1] || own_absent[PART_E];
  assign absence_differs[LINK_S] = config_bits[LINK_S][1] || own_absent[PART_S] ||
                                   config_bits[LINK_S][2] != own_absent[PART_SW] ||
                                   config_bits[LINK_S][3] != own_absent[PART_SE];
  assign absence_differs[LINK_W] = config_bits[LINK_W][1] || own_absent[PART_W];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        differs[l]        <= '0;
        live_status[l]    <= '0;
        latched_status[l] <= '0;
      end
      latched             <= '0;
      compared_seen       <= '0;
      compared_older      <= '0;
      config_status       <= '0;
      config_error        <= 1'b0;
      config_error_before <= 1'b0;
    end else begin
      // The seen and older bits are delayed with the compare. Taken as
      // stored, a first message would show the fields of the empty store for
      // a cycle, and a run would latch that as a difference.
      compared_seen  <= config_seen;
      compared_older <= config_older;
      for (int l = 0; l < 4; l++)
        differs[l] <= {absence_differs[l], config_class[l] != cfg.class_table,
                       config_bits[l][0] != cfg.window_5x5, config_relay[l] != cfg.relay_deadline,
                       config_map[l] != cfg.map_deadline, !config_format[l]};

      for (int l = 0; l < 4; l++) begin
        if (compared_older[l])      live_status[l] <= 8'd3;
        else if (!compared_seen[l]) live_status[l] <= 8'd0;
        else if (differs[l] != '0)  live_status[l] <= {differs[l], 2'd2};
        else                        live_status[l] <= 8'd1;

        if (!cfg.run_enable) begin
          latched[l] <= 1'b0;
        end else if (!latched[l] && live_status[l][1]) begin
          latched[l]        <= 1'b1;
          latched_status[l] <= live_status[l];
        end
        config_status[8*l +: 8] <= latched[l] ? latched_status[l] : live_status[l];
      end

      config_error <= cfg.run_enable &&
                      (lane_present & {config_status[25], config_status[17], config_status[9],
                                       config_status[1]}) != '0;
      config_error_before <= config_error;
    end
  end

  // ==========================================================================
  // Strobe offset monitor
  // ==========================================================================
  // A good event message that hits a reserved event and followed two idle
  // words or more is measured: the cycle its tag was taken less the event's
  // accept cycle. The lanes' measurements share one pipeline, which is free
  // because a lane measures at most once per message.
  //
  // A clear loses only an update in its own cycle. A measurement on its way
  // whose lane registers were read before the clear is marked fresh and
  // compared as against an empty lane, so it lands as the first of a block.
  localparam logic [15:0] OFFSET_HIGHEST = 16'h7FFF;
  localparam logic [15:0] OFFSET_LOWEST  = 16'h8000;

  logic [3:0][TIME_BITS-1:0] tag_time, end_time, wait_time;
  logic [3:0]                end_idle_run, waiting;
  logic [3:0][3:0]           wait_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_time     <= '0;
      end_time     <= '0;
      end_idle_run <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (nbr_tag_taken[l]) tag_time[l] <= now;
        if (nbr_end[l]) begin
          end_time[l]     <= tag_time[l];
          end_idle_run[l] <= nbr_idle_run[l];
        end
      end
    end
  end

  // pick, read the accept time, saturate, compare, update
  logic                 pick_valid, time_valid, offset_valid, compare_valid;
  logic [1:0]           pick_which, time_lane, offset_lane, compare_lane;
  logic [3:0]           pick_entry;
  logic [TIME_BITS-1:0] pick_time, difference;
  logic [15:0]          offset_now, offset, compare_offset;
  logic [15:0]          lane_least, lane_greatest, lane_block;
  logic [15:0]          offset_least_lane, offset_greatest_lane, offset_block;
  logic [5:0]           lane_count, offset_count;
  logic                 below_least, above_greatest, below_block, block_end, block_late;
  logic                 time_fresh, offset_fresh, fresh, block_over;
  logic [3:0][15:0]     block_least;
  logic [3:0][5:0]      block_count;
  logic [1:0]           pick_next;

  assign fresh = offset_fresh || monitor_clear;

  always_comb begin
    pick_next = '0;
    for (int l = 3; l >= 0; l--)
      if (waiting[l]) pick_next = 2'(l);
    if (difference[16] != difference[15]) offset_now = difference[16] ? OFFSET_LOWEST : OFFSET_HIGHEST;
    else                                  offset_now = difference[15:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting        <= '0;
      wait_entry     <= '0;
      wait_time      <= '0;
      pick_valid     <= 1'b0;
      pick_which     <= '0;
      pick_entry     <= '0;
      pick_time      <= '0;
      time_valid     <= 1'b0;
      time_fresh     <= 1'b0;
      time_lane      <= '0;
      difference     <= '0;
      lane_least     <= '0;
      lane_greatest  <= '0;
      lane_block     <= '0;
      lane_count     <= '0;
      offset_valid   <= 1'b0;
      offset_fresh   <= 1'b0;
      block_over     <= 1'b0;
      offset_lane    <= '0;
      offset         <= '0;
      offset_least_lane    <= '0;
      offset_greatest_lane <= '0;
      offset_block   <= '0;
      offset_count   <= '0;
      compare_valid  <= 1'b0;
      compare_lane   <= '0;
      compare_offset <= '0;
      below_least    <= 1'b0;
      above_greatest <= 1'b0;
      below_block    <= 1'b0;
      block_end      <= 1'b0;
      block_late     <= 1'b0;
    end else begin
      pick_valid <= waiting != '0;
      if (waiting != '0) begin
        waiting[pick_next] <= 1'b0;
        pick_which         <= pick_next;
        pick_entry         <= wait_entry[pick_next];
        pick_time          <= wait_time[pick_next];
      end
      for (int l = 0; l < 4; l++)
        if (hit[l + 2] && end_idle_run[l]) begin
          waiting[l]    <= 1'b1;
          wait_entry[l] <= hit_entry[l + 2];
          wait_time[l]  <= end_time[l];
        end

      time_valid    <= pick_valid;
      time_fresh    <= monitor_clear;
      time_lane     <= pick_which;
      difference    <= pick_time - entry_time[pick_entry];
      lane_least    <= offset_least[pick_which];
      lane_greatest <= offset_greatest[pick_which];
      lane_block    <= block_least[pick_which];
      lane_count    <= block_count[pick_which];

      offset_valid  <= time_valid;
      offset_fresh  <= time_fresh || monitor_clear;
      offset_lane   <= time_lane;
      offset        <= offset_now;
      offset_least_lane    <= lane_least;
      offset_greatest_lane <= lane_greatest;
      offset_block  <= lane_block;
      offset_count  <= lane_count;
      block_over    <= $signed(lane_block) > $signed(offset_limit);

      compare_valid  <= offset_valid;
      compare_lane   <= offset_lane;
      compare_offset <= offset;
      below_least    <= fresh || $signed(offset) < $signed(offset_least_lane);
      above_greatest <= fresh || $signed(offset) > $signed(offset_greatest_lane);
      below_block    <= fresh || $signed(offset) < $signed(offset_block);
      block_end      <= !fresh && offset_count == 6'd63;
      block_late     <= $signed(offset) > $signed(offset_limit) && block_over;
    end
  end

  // A clear wins over an update in the same cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset_least    <= {4{OFFSET_HIGHEST}};
      offset_greatest <= {4{OFFSET_LOWEST}};
      block_least     <= {4{OFFSET_HIGHEST}};
      block_count     <= '0;
      offset_late     <= '0;
    end else if (monitor_clear) begin
      offset_least    <= {4{OFFSET_HIGHEST}};
      offset_greatest <= {4{OFFSET_LOWEST}};
      block_least     <= {4{OFFSET_HIGHEST}};
      block_count     <= '0;
      offset_late     <= '0;
    end else begin
      for (int l = 0; l < 4; l++)
        if (compare_valid && compare_lane == 2'(l)) begin
          if (below_least)    offset_least[l]    <= compare_offset;
          if (above_greatest) offset_greatest[l] <= compare_offset;
          if (block_end) begin
            block_count[l] <= '0;
            block_least[l] <= OFFSET_HIGHEST;
            offset_late[l] <= block_late;
          end else begin
            block_count[l] <= block_count[l] + 6'd1;
            if (below_block) block_least[l] <= compare_offset;
          end
        end
    end
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  logic [COUNTERS-1:0][2:0] count_events;
  logic [4:0]               locked_before;
  logic [3:0]               held_before, late_sent;

  // The lane events come from deep decision logic, so they are counted a
  // cycle later, hits as they are stored.
  logic [5:0] stale_seen, late_seen;
  logic       flag_bad_seen;
  logic [3:0] nbr_bad_seen, config_seen_now, older_seen_now, config_opened, abandoned;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stale_seen      <= '0;
      late_seen       <= '0;
      flag_bad_seen   <= 1'b0;
      nbr_bad_seen    <= '0;
      config_seen_now <= '0;
      older_seen_now  <= '0;
      config_opened   <= '0;
      abandoned       <= '0;
      held_before     <= '0;
      late_sent       <= '0;
    end else begin
      stale_seen      <= drop_stale;
      late_seen       <= drop_late;
      flag_bad_seen   <= flag_bad;
      nbr_bad_seen    <= nbr_bad;
      config_seen_now <= config_ok;
      older_seen_now  <= older_ok;
      config_opened   <= tx_open_config;
      abandoned       <= abandon;
      held_before     <= tx_held;
      for (int l = 0; l < 4; l++)
        if (tx_open[l])                                   late_sent[l] <= 1'b0;
        else if (stage_valid && stage_late && stage_lane == 2'(l)) late_sent[l] <= 1'b1;
    end
  end

  always_comb begin
    count_events = '0;
    count_events[CNT_FLAGS]      = 3'(stored[0]);
    count_events[CNT_PRIMS]      = 3'(stored[1]);
    count_events[CNT_NEIGHBOR]   = 3'(stored[2]) + 3'(stored[3]) + 3'(stored[4]) +
                                   3'(stored[5]);
    count_events[CNT_BAD]        = 3'(flag_bad_seen) + 3'(nbr_bad_seen[0]) +
                                   3'(nbr_bad_seen[1]) + 3'(nbr_bad_seen[2]) +
                                   3'(nbr_bad_seen[3]);
    for (int i = 0; i < 6; i++) begin
      count_events[CNT_STALE] = count_events[CNT_STALE] + 3'(stale_seen[i]);
      count_events[CNT_LATE]  = count_events[CNT_LATE]  + 3'(late_seen[i]);
    end
    count_events[CNT_MAPS]       = 3'(map_valid);
    count_events[CNT_DEADLINE]   = 3'(map_valid && map_status[10]);
    count_events[CNT_FORCED]     = 3'(map_valid && (map_status[0] || map_status[9:2] != '0));
    count_events[CNT_OWN_MISS]   = 3'(map_valid && map_status[0]);
    count_events[CNT_PART_MISS]  = 3'(map_valid && map_status[9:2] != '0);
    count_events[CNT_PRIM_MISS]  = 3'(prim_report_valid && !report_present);
    count_events[CNT_RELAY_LATE] = 3'(stage_valid && stage_late && !late_sent[stage_lane]);
    count_events[CNT_OFFSET]     = 3'(compare_valid && block_end && block_late && !monitor_clear);
    count_events[CNT_DIFFERS]    = 3'(config_error && !config_error_before);
    for (int i = 0; i < 5; i++)
      count_events[CNT_LOCK_LOST] = count_events[CNT_LOCK_LOST] +
                                    3'(locked_before[i] && !lane_locked[i + 1]);
    for (int l = 0; l < 4; l++) begin
      count_events[CNT_SENT]       = count_events[CNT_SENT] + 3'(held_before[l] && !tx_held[l]);
      count_events[CNT_ABANDONED]  = count_events[CNT_ABANDONED] + 3'(abandoned[l]);
      count_events[CNT_CONFIG_IN]  = count_events[CNT_CONFIG_IN] + 3'(config_seen_now[l]);
      count_events[CNT_CONFIG_OUT] = count_events[CNT_CONFIG_OUT] + 3'(config_opened[l]);
      count_events[CNT_OLDER]      = count_events[CNT_OLDER] + 3'(older_seen_now[l]);
    end
  end

  // Several lanes can report to one counter in the same cycle, so those
  // counters keep a short backlog and pulse once per cycle until it is empty.
  localparam logic [COUNTERS-1:0] SHARED =
    (COUNTERS'(1) << CNT_NEIGHBOR) | (COUNTERS'(1) << CNT_BAD) | (COUNTERS'(1) << CNT_STALE) |
    (COUNTERS'(1) << CNT_LATE) | (COUNTERS'(1) << CNT_SENT) | (COUNTERS'(1) << CNT_LOCK_LOST) |
    (COUNTERS'(1) << CNT_ABANDONED) | (COUNTERS'(1) << CNT_CONFIG_IN) |
    (COUNTERS'(1) << CNT_CONFIG_OUT) | (COUNTERS'(1) << CNT_OLDER);
  logic [COUNTERS-1:0][3:0] backlog;
  logic [COUNTERS-1:0][2:0] counted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      backlog       <= '0;
      counted       <= '0;
      count_pulse   <= '0;
      locked_before <= '0;
    end else begin
      locked_before <= lane_locked[5:1];
      counted       <= count_events;
      for (int c = 0; c < COUNTERS; c++) begin
        count_pulse[c] <= backlog[c] != '0 || counted[c] != '0;
        if (SHARED[c] && (backlog[c] != '0 || counted[c] != '0))
          backlog[c] <= backlog[c] + 4'(counted[c]) - 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !clear && alloc && overrun(map_head, tail))
      $error("flag_exchange: event ring overrun at the map head");
    if (checking && !clear && alloc && overrun(order_pointer[1], tail))
      $error("flag_exchange: event ring overrun at the primitives");
    if (checking && !clear && (order_valid & order_busy) != '0)
      $error("flag_exchange: message lost while the previous one is matched");
    for (int i = 0; i < 6; i++)
      if (checking && stored[i] && stored_entry[i] == read_entry &&
          ((map_make && i != 1 && head_present[i]) || (grant && (i == 0 || i == 3 || i == 5) &&
           passed(order_seen[i], grant_pointer))))
        $error("flag_exchange: store entry %0d of lane %0d read as present while written",
               read_entry, i);
    for (int l = 0; l < 4; l++)
      if (checking && (release_own[l] || release_corner[l]) && !launching[l])
        $error("flag_exchange: part of lane %0d released with no pick", l);
  end

  // A message's payload words must hold still until its hit is stored. The
  // tag is held by the lane's event order.
  logic [4:0][79:0] payload_before;
  logic [4:0][79:0] payload_now;
  logic [4:0]       payload_used;

  always_comb begin
    payload_now[0] = flag_payload[16 +: 80];
    for (int l = 0; l < 4; l++) payload_now[l + 1] = nbr_payload[l][16 +: 80];
    payload_used = {order_busy[5:2] | stored[5:2],
                    order_busy[1] | order_busy[0] | stored[1] | stored[0]};
  end

  always_ff @(posedge clk) begin
    payload_before <= payload_now;
    for (int l = 0; l < 5; l++)
      if (checking && !clear && payload_used[l] && payload_now[l] != payload_before[l])
        $error("flag_exchange: payload of lane %0d changed before its message was stored", l);
  end
`endif

endmodule
