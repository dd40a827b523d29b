// ============================================================================
// flag_exchange.sv : tower flags, neighbor exchange and readout map
// ============================================================================

module flag_exchange
  import srp_pkg::*;
#(
  parameter int DWELL_CHARS = 128
) (
  input  logic                    clk_core,
  input  logic                    rst_core,
  input  core_config_t            cfg,
  input  logic                    us_tick,
  input  logic                    ev_accept,
  input  logic [EVENT_BITS-1:0]   ev_number,
  input  logic                    resync_clear,

  input  logic                    flag_lane,
  input  logic [3:0]              neighbor_in,
  output logic [3:0]              neighbor_out,

  output logic                    map_valid,
  output logic [SLOT_BITS-1:0]    map_slot,
  output map_entry_t [TOWERS-1:0] map,
  output logic [15:0]             map_status,

  output logic [SLOTS-1:0]        prim_done,
  output logic [SLOTS-1:0]        prim_missing,
  input  logic [SLOT_BITS-1:0]    prim_rd_slot,
  input  logic [4:0]              prim_rd_tower,
  output logic [15:0]             prim_rd_data,

  output logic                    flag_locked,
  output logic [3:0]              neighbor_locked,
  output logic [15:0]             count_pulse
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
  // lane 0 is the flag lane, lanes 1 to 4 the neighbor lanes 0 to 3, and
  // east and west messages are shorter, so their lanes close anything longer
  localparam logic [14:0] LANE_WORDS = {3'(EW_WORDS + 1), 3'(NS_WORDS + 1), 3'(EW_WORDS + 1),
                                        3'(NS_WORDS + 1), 3'(FLAGS_WORDS + 1)};

  logic [4:0]       lane_end, lane_good, lane_locked_rx;
  logic [4:0][2:0]  lane_words;
  logic [4:0][95:0] lane_payload;

  exchange_rx #(.LANES (5), .MAX_WORDS (LANE_WORDS), .DWELL_CHARS (DWELL_CHARS)) u_rx (
    .clk         (clk),
    .rst         (rst),
    .pin         ({neighbor_in, flag_lane}),
    .locked      (lane_locked_rx),
    .msg_end     (lane_end),
    .msg_good    (lane_good),
    .msg_words   (lane_words),
    .msg_payload (lane_payload)
  );

  logic        flag_end, flag_good;
  logic [2:0]  flag_words;
  logic [95:0] flag_payload;
  logic [3:0]  nbr_end, nbr_good;
  logic [2:0]  nbr_words   [4];
  logic [79:0] nbr_payload [4];

  assign flag_locked     = lane_locked_rx[0];
  assign flag_end        = lane_end[0];
  assign flag_good       = lane_good[0];
  assign flag_words      = lane_words[0];
  assign flag_payload    = lane_payload[0];
  assign neighbor_locked = lane_locked_rx[4:1];
  assign nbr_end         = lane_end[4:1];
  assign nbr_good        = lane_good[4:1];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign nbr_words[l]   = lane_words[l + 1];
    assign nbr_payload[l] = lane_payload[l + 1][79:0];
  end

  // ==========================================================================
  // Message checks
  // ==========================================================================
  // A bad message on the flag lane is given to the kind its length names.
  // One of any other length counts against both kinds. A message longer
  // than flags is closed at six words by the receiver and so reads as a bad
  // flags message.
  // A primitives message sits one word higher in the buffer than flags.
  logic [3:0]  flag_type;
  logic [11:0] flag_tag, prim_tag;
  logic [63:0] prim_words;
  logic        flags_ok, prims_ok, prims_format;
  logic        flags_length, prims_length;
  logic [2:0]  prim_index;

  assign flag_type  = flag_payload[15:12];
  assign flag_tag   = flag_payload[11:0];
  assign prim_tag   = flag_payload[27:16];
  assign prim_words = flag_payload[32 +: 64];
  assign prim_index = prim_words[15:13];

  always_comb begin
    prims_format = prim_index < 3'(PRIM_MESSAGES);
    for (int k = 0; k < PRIM_WORDS; k++)
      if (prim_words[16*k + 11 +: 5] != {prim_index, 2'(k)}) prims_format = 1'b0;
  end

  assign flags_length = flag_words == 3'(FLAGS_WORDS + 1);
  assign prims_length = flag_words == 3'(PRIM_WORDS + 1);
  assign flags_ok     = flag_good && flags_length && flag_type == MSG_FLAGS;
  assign prims_ok     = flag_good && prims_length &&
                        flag_payload[31:28] == MSG_PRIMITIVES && prims_format;

  logic flags_msg, prims_msg, flag_bad;
  assign flag_bad  = flag_end && !flags_ok && !prims_ok;
  assign flags_msg = flag_end && (flags_ok || (flag_bad && !prims_length));
  assign prims_msg = flag_end && (prims_ok || (flag_bad && !flags_length));

  logic [3:0] nbr_ok, nbr_bad;
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l == LINK_N || l == LINK_S)
        nbr_ok[l] = nbr_good[l] && nbr_words[l] == 3'(NS_WORDS + 1) &&
                    nbr_payload[l][15:12] == MSG_NEIGHBOR_NS;
      else
        nbr_ok[l] = nbr_good[l] && nbr_words[l] == 3'(EW_WORDS + 1) &&
                    nbr_payload[l][15:12] == MSG_NEIGHBOR_EW;
      nbr_bad[l] = nbr_end[l] && !nbr_ok[l];
    end
  end

  // ==========================================================================
  // Lane decisions
  // ==========================================================================
  // order 0 is the own flags, 1 the primitives, 2 to 5 neighbor lanes 0 to 3
  logic [5:0]        lane_locked, order_valid, order_good, order_completes;
  logic [11:0]       order_tag [6];
  logic [5:0]        order_finalize, order_expire;
  logic [5:0][4:0]   order_pointer, order_seen;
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

  always_comb begin
    lane_locked     = {neighbor_locked, flag_locked, flag_locked};
    order_valid     = {nbr_end, prims_msg, flags_msg};
    order_good      = {nbr_ok, prims_ok, flags_ok};
    order_tag[0]    = flag_tag;
    order_tag[1]    = prim_tag;
    for (int l = 0; l < 4; l++) order_tag[l + 2] = nbr_payload[l][11:0];
    order_completes = 6'b111111;
    order_completes[1] = &(prim_mask_now | (6'd1 << prim_index));
    order_finalize  = {4'b1111, 1'b0, 1'b1} & {6{map_make}};
    order_expire    = {4'b0, prim_expire, 1'b0};
  end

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
      .finalize        (order_finalize[i]),
      .finalize_entry  (map_head),
      .expire          (order_expire[i]),
      .pointer         (order_pointer[i]),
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

  always_ff @(posedge clk) begin
    if (stored[0]) own_store[stored_entry[0]]   <= flag_payload[16 +: 72];
    if (stored[2]) north_store[stored_entry[2]] <= nbr_payload[LINK_N][16 +: 63];
    if (stored[3]) east_store[stored_entry[3]]  <= nbr_payload[LINK_E][16 +: 25];
    if (stored[4]) south_store[stored_entry[4]] <= nbr_payload[LINK_S][16 +: 63];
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
    deadline_limit[DUE_RELAY]    = cfg.relay_deadline;
    deadline_limit[DUE_MAP]      = cfg.map_deadline;
    deadline_limit[DUE_EARLIEST] = MAP_EARLIEST;
    deadline_limit[DUE_PRIM]     = cfg.prim_timeout;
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
  logic [7:0] absent;
  logic       need_north, need_south;
  logic       head_open, head_decided, head_deadline;

  assign absent     = cfg.neighbor_absent;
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
    .class_table   (cfg.class_table),
    .window_5x5    (cfg.window_5x5),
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
  // once the own flags are decided, north and south also once the west and
  // east parts they relay are, and every lane at the relay deadline at the
  // latest.
  //
  // Requests are registered and one lane is picked. The picked entry reads
  // the stores in the next cycle that the map leaves free, into a stage
  // register, and the body is released a cycle later. A lane is not asked
  // again until its body is taken. A pick whose entry an accept overwrites
  // in the same cycle is dropped, and the lane asks again for its next
  // entry. A held message whose entry is overwritten, or that a resync
  // leaves behind, is closed with every part invalid.
  logic [4:0]  send_pointer [4];
  logic [3:0]  send_open, send_ready, send_due, tx_busy, tx_held;
  logic [3:0]  tx_open, tx_release, tx_close, close_now;
  logic [3:0]  request, request_late, launching, abandon;
  logic [1:0]  pick_lane, grant_lane;
  logic        pick, pick_kept, picked, grant, grant_late;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      send_open[l]  = send_pointer[l] != tail;
      send_due[l]   = passed(deadline_scan[DUE_RELAY], send_pointer[l]);
      send_ready[l] = passed(order_seen[0], send_pointer[l]);
      if (l == LINK_N || l == LINK_S)
        send_ready[l] = send_ready[l] &&
                        (passed(order_seen[5], send_pointer[l]) || absent[PART_W]) &&
                        (passed(order_seen[3], send_pointer[l]) || absent[PART_E]);
      abandon[l] = alloc && overrun(send_pointer[l], tail);
    end

    pick      = 1'b0;
    pick_lane = '0;
    for (int l = 3; l >= 0; l--)
      if (request[l]) begin
        pick      = !picked;
        pick_lane = 2'(l);
      end
    pick_kept = pick && !abandon[pick_lane];

    grant      = picked && !map_make;
    grant_entry = grant_pointer[3:0];
    read_entry  = map_make ? head_entry : grant_entry;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) send_pointer[l] <= '0;
      request      <= '0;
      request_late <= '0;
      launching    <= '0;
      picked       <= 1'b0;
      grant_lane   <= '0;
      grant_pointer <= '0;
      grant_late   <= 1'b0;
    end else if (clear) begin
      for (int l = 0; l < 4; l++) send_pointer[l] <= '0;
      request      <= '0;
      request_late <= '0;
      launching    <= '0;
      picked       <= 1'b0;
    end else begin
      if (pick) begin
        picked        <= pick_kept;
        grant_lane    <= pick_lane;
        grant_pointer <= send_pointer[pick_lane];
        grant_late    <= request_late[pick_lane];
      end else if (grant) begin
        picked <= 1'b0;
      end
      for (int l = 0; l < 4; l++) begin
        if (abandon[l] || (pick && pick_lane == 2'(l)))
          send_pointer[l] <= send_pointer[l] + 5'd1;
        if (pick_kept && pick_lane == 2'(l))  launching[l] <= 1'b1;
        else if (tx_release[l] || tx_close[l]) launching[l] <= 1'b0;
        request[l]      <= send_open[l] && tx_held[l] && !launching[l] && !close_now[l] &&
                           !tx_close[l] && !(pick && pick_lane == 2'(l)) &&
                           (send_ready[l] || send_due[l]);
        request_late[l] <= !send_ready[l];
      end
    end
  end

  // stage: the granted entry's stores and decisions, parts not present as
  // zero
  logic        stage_valid, stage_late;
  logic [1:0]  stage_lane;
  logic        own_ok_tx, west_ok_tx, east_ok_tx;
  logic        west_ok_now, east_ok_now;
  logic [71:0] own_tx;
  logic [23:0] west_tx, east_tx;

  assign west_ok_now = grant_west && west_read[24] && !absent[PART_W];
  assign east_ok_now = grant_east && east_read[24] && !absent[PART_E];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_late  <= 1'b0;
      stage_lane  <= '0;
      own_ok_tx   <= 1'b0;
      west_ok_tx  <= 1'b0;
      east_ok_tx  <= 1'b0;
    end else begin
      stage_valid <= grant && !clear;
      if (grant) begin
        stage_late <= grant_late;
        stage_lane <= grant_lane;
        own_ok_tx  <= grant_own;
        west_ok_tx <= west_ok_now;
        east_ok_tx <= east_ok_now;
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

  // message bodies
  logic [63:0] body_north, body_south;
  logic [31:0] body_east, body_west;
  logic [71:0] own_sent;
  logic [23:0] west_sent, east_sent;

  always_comb begin
    own_sent   = own_ok_tx  ? own_tx  : '0;
    west_sent  = west_ok_tx ? west_tx : '0;
    east_sent  = east_ok_tx ? east_tx : '0;
    body_north = {1'b0, east_ok_tx, west_ok_tx, own_ok_tx, east_sent[23:12],
                  west_sent[23:12], own_sent[71:36]};
    body_south = {1'b0, east_ok_tx, west_ok_tx, own_ok_tx, east_sent[11:0],
                  west_sent[11:0], own_sent[35:0]};
    body_east  = '0;
    body_west  = '0;
    body_east[24] = own_ok_tx;
    body_west[24] = own_ok_tx;
    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < 2; j++) begin
        body_east[3*(2*row + j) +: 3] = own_sent[3*(COLS*row + COLS - 2 + j) +: 3];
        body_west[3*(2*row + j) +: 3] = own_sent[3*(COLS*row + j) +: 3];
      end
    tx_release = '0;
    tx_release[stage_lane] = stage_valid;
    for (int l = 0; l < 4; l++) begin
      tx_open[l]   = !tx_busy[l] && send_open[l] && !clear && !abandon[l];
      close_now[l] = tx_held[l] && !tx_release[l] && !tx_close[l] &&
                     (clear || (abandon[l] && !launching[l] && !(pick_kept && pick_lane == 2'(l))));
    end
  end

  // A close is registered to keep the accept and the ring compare off the
  // transmitters' body registers. No request is made for the lane in the
  // cycle of the decision or the one after, while the close is on its way.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) tx_close <= '0;
    else     tx_close <= close_now;
  end

  for (genvar l = 0; l < 4; l++) begin : g_tx
    localparam logic       LONG     = (l == LINK_N || l == LINK_S);
    localparam logic [3:0] TAG_TYPE = LONG ? MSG_NEIGHBOR_NS : MSG_NEIGHBOR_EW;
    localparam int BODY_BITS = LONG ? 16 * NS_WORDS : 16 * EW_WORDS;
    logic [BODY_BITS-1:0] body;

    assign body = (l == LINK_N) ? BODY_BITS'(body_north) :
                  (l == LINK_E) ? BODY_BITS'(body_east)  :
                  (l == LINK_S) ? BODY_BITS'(body_south) : BODY_BITS'(body_west);

    exchange_tx #(.LONG (LONG)) u_tx (
      .clk          (clk),
      .rst          (rst),
      .open         (tx_open[l]),
      .tag_word     ({TAG_TYPE, entry_tag[send_pointer[l][3:0]]}),
      .release_body (tx_release[l]),
      .close        (tx_close[l]),
      .body         (body),
      .busy         (tx_busy[l]),
      .held         (tx_held[l]),
      .pin          (neighbor_out[l])
    );
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  logic [15:0][2:0] count_events;
  logic [4:0]       locked_before;

  // The lane events come from deep decision logic, so they are counted a
  // cycle later, hits as they are stored.
  logic [5:0] stale_seen, late_seen;
  logic       flag_bad_seen;
  logic [3:0] nbr_bad_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stale_seen    <= '0;
      late_seen     <= '0;
      flag_bad_seen <= 1'b0;
      nbr_bad_seen  <= '0;
    end else begin
      stale_seen    <= drop_stale;
      late_seen     <= drop_late;
      flag_bad_seen <= flag_bad;
      nbr_bad_seen  <= nbr_bad;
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
    count_events[CNT_SENT]       = 3'(|(tx_release | tx_close));
    count_events[CNT_RELAY_LATE] = 3'(stage_valid && stage_late);
    for (int i = 0; i < 5; i++)
      count_events[CNT_LOCK_LOST] = count_events[CNT_LOCK_LOST] +
                                    3'(locked_before[i] && !lane_locked[i + 1]);
    for (int l = 0; l < 4; l++)
      count_events[CNT_ABANDONED] = count_events[CNT_ABANDONED] + 3'(abandon[l]);
  end

  // Several lanes can report to one counter in the same cycle, so those
  // counters keep a short backlog and pulse once per cycle until it is empty.
  localparam logic [15:0] SHARED = (16'd1 << CNT_NEIGHBOR) | (16'd1 << CNT_BAD) |
                                   (16'd1 << CNT_STALE) | (16'd1 << CNT_LATE) |
                                   (16'd1 << CNT_LOCK_LOST) | (16'd1 << CNT_ABANDONED);
  logic [15:0][3:0] backlog;
  logic [15:0][2:0] counted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      backlog       <= '0;
      counted       <= '0;
      count_pulse   <= '0;
      locked_before <= '0;
    end else begin
      locked_before <= lane_locked[5:1];
      counted       <= count_events;
      for (int c = 0; c < 16; c++) begin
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
  end

  // A message's payload must hold still until its hit is stored.
  logic [4:0][95:0] payload_before;
  logic [4:0]       payload_used;

  always_comb begin
    payload_used = {order_busy[5:2] | stored[5:2],
                    order_busy[1] | order_busy[0] | stored[1] | stored[0]};
  end

  always_ff @(posedge clk) begin
    payload_before <= lane_payload;
    for (int l = 0; l < 5; l++)
      if (checking && !clear && payload_used[l] && lane_payload[l] != payload_before[l])
        $error("flag_exchange: payload of lane %0d changed before its message was stored", l);
  end
`endif

endmodule
