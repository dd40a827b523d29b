// ============================================================================
// fragment_builder.sv : event fragments cut into DAQ packets
// ============================================================================

module fragment_builder
  import srp_pkg::*;
  import readout_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              resync_clear,
  input  logic                              us_tick,
  input  logic [7:0]                        board_id,

  // slots
  input  logic [SLOTS-1:0]                  reserved,
  input  logic [SLOTS-1:0]                  map_made,
  input  logic [EVENT_BITS-1:0]             read_event,
  input  logic [11:0]                       read_bx,
  output logic [SLOT_BITS-1:0]              oldest,
  output logic                              ev_release,
  output logic [SLOT_BITS-1:0]              release_slot,

  // map and primitives
  input  logic                              map_valid,
  input  logic [SLOT_BITS-1:0]              map_slot,
  input  map_entry_t [TOWERS-1:0]           map,
  input  logic [15:0]                       map_status,
  input  logic [SLOTS-1:0]                  prim_done,
  input  logic [SLOTS-1:0]                  prim_missing,
  output logic [SLOT_BITS-1:0]              prim_rd_slot,
  output logic [4:0]                        prim_rd_tower,
  input  logic [15:0]                       prim_rd_data,

  // lane state sampled at readout
  input  logic [UNITS-1:0]                  frame_locked,
  input  logic                              flag_locked,
  input  logic [3:0]                        neighbor_locked,

  // gather
  output gather_cmd_t                       cmd,
  input  logic [15:0]                       gather_data,

  // DAQ buffer, write side
  output logic                              daq_wr_en,
  output logic [17:0]                       daq_wr_data,
  output logic                              daq_commit,
  output logic                              daq_rollback,
  input  logic                              daq_full,
  input  logic [DAQ_ADDR_BITS:0]            daq_free,

  output logic [BUILDER_COUNTS-1:0]         count
);

  localparam int G = GATHER_LATENCY;

  localparam logic [1:0] SOURCE_IMM    = 2'd0;
  localparam logic [1:0] SOURCE_PRIM   = 2'd1;
  localparam logic [1:0] SOURCE_BANK   = 2'd2;
  localparam logic [1:0] SOURCE_REPORT = 2'd3;

  // words of a fixed content, chosen in the first pipeline stage
  localparam logic [2:0] WORD_PACKET  = 3'd0;
  localparam logic [2:0] WORD_HEADER  = 3'd1;
  localparam logic [2:0] WORD_TOWER   = 3'd2;
  localparam logic [2:0] WORD_MAP     = 3'd3;
  localparam logic [2:0] WORD_SECTION = 3'd4;
  localparam logic [2:0] WORD_TRAILER = 3'd5;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [1:0]  source;
    logic [2:0]  word;
    logic        last;
    logic        final_word;
    logic [4:0]  unit;
    logic [15:0] data;
  } token_t;

  typedef enum logic [2:0] {
    B_WAIT, B_POLL, B_CHECK, B_EMIT, B_DRAIN
  } builder_state_t;

  typedef enum logic [2:0] {
    PART_HEAD, PART_TOWER, PART_MAP, PART_SELECT, PART_SECTION, PART_BODY, PART_TRAILER
  } part_t;

  // ==========================================================================
  // Map store
  // ==========================================================================
  // The entry of the oldest slot is registered, it changes only at a release.
  logic [TOWERS*4+15:0] map_mem [SLOTS];
  logic [TOWERS*4-1:0]  map_bits;
  logic [15:0]          status_bits;

  // The wide reads of the oldest slot take a copy of its number one cycle
  // late, which keeps their fanout off the sequencer's own use of it. Every
  // one of them comes at least two cycles after oldest moves.
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_slot <= '0;
    else     read_slot <= oldest;
  end

  always_ff @(posedge clk) begin
    if (map_valid) map_mem[map_slot] <= {map_status, map};
    {status_bits, map_bits} <= map_mem[read_slot];
  end

  // ==========================================================================
  // Unit reports, two stages
  // ==========================================================================
  token_t [G-1:0] pipe;
  /* verilator lint_off UNUSEDSIGNAL */
  token_t         answer;    // word kind is spent at the first stage
  /* verilator lint_on UNUSEDSIGNAL */

  logic           reply_valid;
  logic [4:0]     reply_unit;
  logic [15:0]    reply_data;
  /* verilator lint_off UNUSEDSIGNAL */
  map_entry_t     reply_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]     reply_kept;

  logic           sized_valid, sized_missing, sized_decided;
  logic [4:0]     sized_unit;
  logic [1:0]     sized_section;
  logic [7:0]     sized_body;
  logic [8:0]     sized_length;

  assign answer     = pipe[G-1];
  assign reply_kept = reply_data[4:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reply_valid   <= 1'b0;
      reply_unit    <= '0;
      reply_data    <= '0;
      reply_entry   <= '0;
      sized_valid   <= 1'b0;
      sized_missing <= 1'b0;
      sized_decided <= 1'b0;
      sized_unit    <= '0;
      sized_section <= SECTION_NONE;
      sized_body    <= '0;
      sized_length  <= '0;
    end else begin
      reply_valid <= answer.valid && answer.source == SOURCE_REPORT && !resync_clear;
      reply_unit  <= answer.unit;
      reply_data  <= gather_data;
      reply_entry <= map_bits[4 * answer.unit +: 4];

      sized_valid   <= reply_valid && !resync_clear;
      sized_unit    <= reply_unit;
      sized_missing <= reply_data[REPORT_MISSING];
      sized_decided <= reply_data[REPORT_DECIDED];
      if (reply_data[REPORT_MISSING]) begin
        sized_section <= SECTION_NONE;
        sized_body    <= '0;
        sized_length  <= '0;
      end else if (reply_entry.marked) begin
        sized_section <= SECTION_FULL;
        sized_body    <= 8'(FRAME_WORDS);
        sized_length  <= 9'(FULL_SECTION);
      end else if (reply_entry.class_code == CLASS_MEDIUM) begin
        sized_section <= SECTION_ZS;
        sized_body    <= 8'd2 + {reply_kept, 3'b0} + {2'b0, reply_kept, 1'b0};
        sized_length  <= 9'd3 + {1'b0, reply_kept, 3'b0} + {3'b0, reply_kept, 1'b0};
      end else begin
        sized_section <= SECTION_NONE;
        sized_body    <= '0;
        sized_length  <= '0;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  builder_state_t state;
  part_t          part;
  logic [4:0]     index;
  logic [7:0]     body_left;
  logic           packet_header;
  logic [1:0]     header_index;
  logic [3:0]     packet_index;
  logic [FRAGMENT_LEN_BITS-1:0] frag_len, frag_left, length_sum, packet_size;
  logic [9:0]     packet_left;
  logic [15:0]    seq_issue, seq_written;
  logic [3:0]     skip_wait;

  logic [UNITS-1:0][1:0] section;
  logic [7:0]            body [32];
  logic [UNITS-1:0]      unit_missing;
  logic                  all_decided, poll_complete;

  logic [EVENT_BITS-1:0] event_number;
  logic [11:0]           event_bx;
  logic [15:0]           event_status;
  logic [UNITS-1:0]      frame_unlocked;
  logic [4:0]            link_unlocked;
  logic                  primitives_missing;

  logic room, last_word, final_word, packet_last;
  logic out_final;

  // readiness of the oldest slot, registered with the slot it belongs to
  logic                 ready, orphan;
  logic [SLOT_BITS-1:0] ready_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready      <= 1'b0;
      orphan     <= 1'b0;
      ready_slot <= '0;
    end else begin
      ready      <= reserved[oldest] && map_made[oldest] && prim_done[oldest];
      orphan     <= !reserved[oldest] && |reserved;
      ready_slot <= oldest;
    end
  end

  // Body lengths are kept in distributed RAM. The length of the unit at
  // the index is registered ahead. A section always starts from PART_SELECT
  // with the index already set, so the read stays off the sequencer.
  logic [7:0] body_ahead;

  always_ff @(posedge clk) begin
    if (sized_valid) body[sized_unit] <= sized_body;
    body_ahead <= body[index];
  end

  // units that still have a section, shifted out as the sections are sent
  logic [UNITS-1:0] sections_left, suppressed_left;
  logic             sections_done;

  // the last word of a fixed part or of a unit body, flagged one word ahead
  logic             part_end, body_end;

  // The end of the packet and of the fragment are flagged one word ahead,
  // which keeps the counter compares out of the sequencer. The size of the
  // next packet is registered too, as the words left do not change while
  // a packet header is written.
  logic packet_single;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      packet_last   <= 1'b0;
      packet_size   <= '0;
      packet_single <= 1'b0;
    end else begin
      packet_last   <= frag_left <= FRAGMENT_LEN_BITS'(PACKET_WORDS);
      packet_size   <= (frag_left <= FRAGMENT_LEN_BITS'(PACKET_WORDS))
                       ? frag_left : FRAGMENT_LEN_BITS'(PACKET_WORDS);
      packet_single <= frag_left == FRAGMENT_LEN_BITS'(1);
    end
  end

  assign prim_rd_slot = read_slot;

  // The free space is registered, so it may lag the writes by a cycle. The
  // margin covers every token in flight plus that cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) room <= 1'b0;
    else     room <= !daq_full && daq_free > (DAQ_ADDR_BITS+1)'(G + 6);
  end

  // Words of the fragment header and the packet header are formed in two
  // cycles after the token is issued. The first registers the candidates of
  // each word kind, the second picks among them. The fields the first reads
  // do not change between.
  logic [15:0] header_low, header_high, packet_word, map_word, section_word;
  logic [15:0] low_hold, high_hold, packet_hold, map_hold, section_hold, fixed_word;
  logic [4:0]  word_index;

  assign word_index = pipe[0].unit;

  // header words 0 to 7, then 8, 9 and the length
  always_comb begin
    case (word_index[2:0])
      3'd0:    header_low = {FRAGMENT_MARKER, FRAGMENT_VERSION, board_id};
      3'd1:    header_low = {8'b0, event_number[23:16]};
      3'd2:    header_low = event_number[15:0];
      3'd3:    header_low = {4'b0, event_bx};
      3'd4:    header_low = event_status;
      3'd5:    header_low = unit_missing[15:0];
      3'd6:    header_low = {8'b0, unit_missing[23:16]};
      default: header_low = frame_unlocked[15:0];
    endcase

    if (word_index == 5'd8)      header_high = {8'b0, frame_unlocked[23:16]};
    else if (word_index == 5'd9) header_high = {11'b0, link_unlocked};
    else                         header_high = 16'(frag_len);

    case (word_index[1:0])
      2'd0:    packet_word = {packet_last, 3'b0, packet_index, event_number[23:16]};
      2'd1:    packet_word = event_number[15:0];
      2'd2:    packet_word = seq_issue;
      default: packet_word = {2'b0, packet_size, 1'b0};
    endcase

    case (word_index[2:0])
      3'd0:    map_word = map_bits[15:0];
      3'd1:    map_word = map_bits[31:16];
      3'd2:    map_word = map_bits[47:32];
      3'd3:    map_word = map_bits[63:48];
      3'd4:    map_word = map_bits[79:64];
      default: map_word = map_bits[95:80];
    endcase

    section_word = {(section[word_index] == SECTION_FULL) ? SECTION_FULL : SECTION_ZS,
                    9'b0, word_index};
  end

  always_ff @(posedge clk) begin
    low_hold     <= header_low;
    high_hold    <= header_high;
    packet_hold  <= packet_word;
    map_hold     <= map_word;
    section_hold <= section_word;
  end

  always_comb begin
    case (pipe[1].word)
      WORD_PACKET:  fixed_word = packet_hold;
      WORD_HEADER:  fixed_word = pipe[1].unit[4:3] == 2'b00 ? low_hold : high_hold;
      WORD_TOWER:   fixed_word = {pipe[1].unit, 11'b0};
      WORD_MAP:     fixed_word = map_hold;
      WORD_SECTION: fixed_word = section_hold;
      default:      fixed_word = {4'hF, event_number[11:0]};
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= B_WAIT;
      part               <= PART_HEAD;
      index              <= '0;
      body_left          <= '0;
      packet_header      <= 1'b0;
      header_index       <= '0;
      packet_index       <= '0;
      frag_len           <= '0;
      frag_left          <= '0;
      length_sum         <= '0;
      packet_left        <= '0;
      last_word          <= 1'b0;
      final_word         <= 1'b0;
      sections_left      <= '0;
      suppressed_left    <= '0;
      sections_done      <= 1'b0;
      part_end           <= 1'b0;
      body_end           <= 1'b0;
      seq_issue          <= '0;
      skip_wait          <= '0;
      oldest             <= '0;
      ev_release         <= 1'b0;
      release_slot       <= '0;
      pipe               <= '0;
      cmd                <= '0;
      prim_rd_tower      <= '0;
      section            <= '0;
      unit_missing       <= '0;
      all_decided        <= 1'b0;
      poll_complete      <= 1'b0;
      event_number       <= '0;
      event_bx           <= '0;
      event_status       <= '0;
      frame_unlocked     <= '0;
      link_unlocked      <= '0;
      primitives_missing <= 1'b0;
    end else begin
      ev_release    <= 1'b0;
      cmd           <= '0;
      cmd.op        <= GATHER_NONE;
      poll_complete <= 1'b0;

      // token pipeline; primitives words arrive one cycle after the address
      pipe[0] <= '0;
      for (int k = 1; k < G; k++) pipe[k] <= pipe[k-1];
      if (pipe[1].source == SOURCE_PRIM && !primitives_missing) pipe[2].data <= prim_rd_data;
      else                                                      pipe[2].data <= fixed_word;

      // reports come back in unit order
      if (sized_valid) begin
        section[sized_unit]      <= sized_section;
        unit_missing[sized_unit] <= sized_missing;
        all_decided              <= all_decided && sized_decided;
        length_sum               <= length_sum + FRAGMENT_LEN_BITS'(sized_length);
        if (sized_unit == 5'(UNITS - 1)) poll_complete <= 1'b1;
      end

      case (state)
        // --------------------------------------------------------------------
        B_WAIT: begin
          if (ready && ready_slot == oldest) begin
            state       <= B_POLL;
            index       <= '0;
            all_decided <= 1'b1;
            length_sum  <= FRAGMENT_LEN_BITS'(FIXED_WORDS);
          end

          // after an overflow the oldest number may have no reservation
          if (orphan && ready_slot == oldest) begin
            skip_wait <= skip_wait + 4'd1;
            if (skip_wait == 4'hF) oldest <= oldest + 1'b1;
          end else begin
            skip_wait <= '0;
          end
        end

        // --------------------------------------------------------------------
        B_POLL: begin
          pipe[0].valid  <= 1'b1;
          pipe[0].source <= SOURCE_REPORT;
          pipe[0].unit   <= index;
          cmd.op         <= GATHER_REPORT;
          cmd.unit       <= index;
          cmd.slot       <= read_slot;
          index          <= index + 5'd1;
          if (index == 5'(UNITS - 1)) state <= B_CHECK;
        end

        // --------------------------------------------------------------------
        B_CHECK: begin
          if (poll_complete) begin
            if (all_decided) begin
              state              <= B_EMIT;
              part               <= PART_HEAD;
              index              <= '0;
              packet_header      <= 1'b1;
              header_index       <= '0;
              packet_index       <= '0;
              frag_len           <= length_sum;
              frag_left          <= length_sum;
              final_word         <= 1'b0;
              part_end           <= 1'b0;
              sections_done      <= 1'b0;
              for (int u = 0; u < UNITS; u++) begin
                sections_left[u]   <= section[u] != SECTION_NONE;
                suppressed_left[u] <= section[u] == SECTION_ZS;
              end
              event_number       <= read_event;
              event_bx           <= read_bx;
              primitives_missing <= prim_missing[read_slot];
              event_status       <= status_bits | {14'b0, prim_missing[read_slot], 1'b0};
              frame_unlocked     <= ~frame_locked;
              link_unlocked      <= {~flag_locked, ~neighbor_locked};
            end else begin
              state <= B_WAIT;
            end
          end
        end

        // --------------------------------------------------------------------
        B_EMIT: begin
          if (packet_header) begin
            if (room) begin
              pipe[0].valid  <= 1'b1;
              pipe[0].write  <= 1'b1;
              pipe[0].source <= SOURCE_IMM;
              pipe[0].word   <= WORD_PACKET;
              pipe[0].unit   <= {3'b0, header_index};
              header_index   <= header_index + 2'd1;
              if (header_index == 2'd3) begin
                packet_header <= 1'b0;
                packet_left   <= 10'(packet_size);
                last_word     <= packet_single;
              end
            end
          end else if (part == PART_SELECT) begin
            if (sections_left[0])   part <= PART_SECTION;
            else if (sections_done) part <= PART_TRAILER;
            else begin
              sections_left   <= sections_left >> 1;
              suppressed_left <= suppressed_left >> 1;
              sections_done   <= sections_left[UNITS-1:1] == '0;
              index           <= index + 5'd1;
            end
          end else if (room) begin
            pipe[0].valid      <= 1'b1;
            pipe[0].write      <= 1'b1;
            pipe[0].last       <= last_word;
            pipe[0].final_word <= final_word;
            pipe[0].unit       <= index;

            case (part)
              PART_HEAD: begin
                pipe[0].source <= SOURCE_IMM;
                pipe[0].word   <= WORD_HEADER;
                part_end       <= index == 5'(FRAGMENT_HEADER_WORDS - 2);
                if (part_end) begin
                  part     <= PART_TOWER;
                  index    <= '0;
                  part_end <= 1'b0;
                end else begin
                  index <= index + 5'd1;
                end
              end

              PART_TOWER: begin
                pipe[0].source <= SOURCE_PRIM;
                pipe[0].word   <= WORD_TOWER;
                prim_rd_tower  <= index;
                part_end       <= index == 5'(TOWERS - 2);
                if (part_end) begin
                  part     <= PART_MAP;
                  index    <= '0;
                  part_end <= 1'b0;
                end else begin
                  index <= index + 5'd1;
                end
              end

              PART_MAP: begin
                pipe[0].source <= SOURCE_IMM;
                pipe[0].word   <= WORD_MAP;
                part_end       <= index == 5'(FRAGMENT_MAP_WORDS - 2);
                if (part_end) begin
                  part          <= PART_SELECT;
                  index         <= '0;
                  part_end      <= 1'b0;
                  sections_done <= sections_left == '0;
                end else begin
                  index <= index + 5'd1;
                end
              end

              PART_SECTION: begin
                pipe[0].source <= SOURCE_IMM;
                pipe[0].word   <= WORD_SECTION;
                cmd.op         <= GATHER_START;
                cmd.unit       <= index;
                cmd.slot       <= read_slot;
                cmd.suppressed <= suppressed_left[0];
                body_left      <= body_ahead;
                body_end       <= 1'b0;
                part           <= PART_BODY;
              end

              PART_BODY: begin
                pipe[0].source <= SOURCE_BANK;
                cmd.op         <= GATHER_POP;
                cmd.unit       <= index;
                cmd.slot       <= read_slot;
                body_left      <= body_left - 8'd1;
                body_end       <= body_left == 8'd2;
                if (body_end) begin
                  part            <= PART_SELECT;
                  index           <= index + 5'd1;
                  sections_left   <= sections_left >> 1;
                  suppressed_left <= suppressed_left >> 1;
                  sections_done   <= sections_left[UNITS-1:1] == '0;
                end
              end

              default: begin
                pipe[0].source <= SOURCE_IMM;
                pipe[0].word   <= WORD_TRAILER;
              end
            endcase

            frag_left   <= frag_left - 1'b1;
            packet_left <= packet_left - 10'd1;
            last_word   <= packet_left == 10'd2;
            final_word  <= frag_left == FRAGMENT_LEN_BITS'(2);
            if (last_word) begin
              seq_issue <= seq_issue + 16'd1;
              if (final_word) begin
                state <= B_DRAIN;
              end else begin
                packet_header <= 1'b1;
                header_index  <= '0;
                packet_index  <= packet_index + 4'd1;
              end
            end
          end
        end

        // --------------------------------------------------------------------
        default: begin
          if (out_final) begin
            ev_release   <= 1'b1;
            release_slot <= oldest;
            oldest       <= oldest + 1'b1;
            state        <= B_WAIT;
          end
        end
      endcase

      // a fragment in progress is dropped, its open packet rolled back
      if (resync_clear) begin
        state      <= B_WAIT;
        oldest     <= '0;
        ev_release <= 1'b0;
        pipe       <= '0;
        cmd        <= '0;
        skip_wait  <= '0;
        seq_issue  <= seq_written + 16'(daq_commit);
      end
    end
  end

`ifndef SYNTHESIS
  // the trailer must be the last word that the length allows
  always @(posedge clk) begin
    if (state == B_EMIT && !packet_header && part == PART_TRAILER && room)
      assert (final_word) else $error("fragment length does not match its sections");
  end
`endif

  // ==========================================================================
  // DAQ buffer write
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      daq_wr_en    <= 1'b0;
      daq_wr_data  <= '0;
      daq_commit   <= 1'b0;
      daq_rollback <= 1'b0;
      out_final    <= 1'b0;
      seq_written  <= '0;
    end else begin
      daq_wr_en    <= answer.valid && answer.write && !resync_clear;
      daq_wr_data  <= {1'b0, answer.last,
                       (answer.source == SOURCE_BANK) ? gather_data : answer.data};
      daq_commit   <= answer.valid && answer.write && answer.last && !resync_clear;
      out_final    <= answer.valid && answer.write && answer.final_word && !resync_clear;
      daq_rollback <= resync_clear;
      if (daq_commit) seq_written <= seq_written + 16'd1;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
    end else begin
      count                  <= '0;
      count[COUNT_FRAGMENT]  <= ev_release;
      count[COUNT_PACKET]    <= daq_commit;
      count[COUNT_UNIT_MISS] <= state == B_CHECK && poll_complete && all_decided && |unit_missing;
      count[COUNT_PRIM_MISS] <= state == B_CHECK && poll_complete && all_decided
                                && prim_missing[read_slot];
      count[COUNT_SPLIT]     <= state == B_CHECK && poll_complete && all_decided
                                && length_sum > FRAGMENT_LEN_BITS'(PACKET_WORDS);
      count[COUNT_STALL_US]  <= us_tick && state == B_EMIT && !room;
      count[COUNT_ABANDON]   <= resync_clear && (state == B_EMIT || state == B_DRAIN);
      count[COUNT_SKIPPED]   <= state == B_WAIT && orphan && ready_slot == oldest
                                && skip_wait == 4'hF;
    end
  end

endmodule
