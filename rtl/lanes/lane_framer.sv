// ============================================================================
// lane_framer.sv : frame checks and lane FIFO writes
// ============================================================================
// Payload words are written two words behind the lane, so the CRC words never
// reach the FIFO. A frame is committed at its EOF when every check passes.
// Otherwise it is rolled back and a single bad-frame marker is committed in
// its place. A frame that starts with less than ROOM_NEEDED entries free is
// dropped as an overflow. If its marker finds no room either, the reasons of
// later bad frames join that marker until it can be written.

module lane_framer
  import srp_pkg::*;
#(
  parameter logic [4:0] UNIT = 5'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        locked,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic [1:0]  kflag,
  input  logic        word_error,
  input  logic        word_idle,
  input  logic        word_sof,
  input  logic        word_eof,
  output logic        fifo_write,
  output logic [17:0] fifo_entry,
  output logic        fifo_commit,
  output logic        fifo_rollback,
  input  logic [10:0] fifo_free,
  output logic        frame_good,
  output logic        frame_bad
);

  localparam logic [15:0] HEADER       = {MSG_FRAME, 7'b0, UNIT};
  localparam int          ROOM_NEEDED  = FRAME_WORDS + 2;

  // ==========================================================================
  // Word classes, registered
  // ==========================================================================
  logic        in_valid, in_eof, in_error, sof_word;
  logic [15:0] in_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_eof   <= 1'b0;
      in_error <= 1'b0;
      in_word  <= '0;
      sof_word <= 1'b0;
    end else begin
      // an idle inside a frame is a stall of the front end
      in_valid <= word_valid && !word_idle;
      in_eof   <= word_eof;
      in_error <= word_error;
      in_word  <= word;
      sof_word <= word_valid && word_sof;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // held[0] is the older of the two words that may still be the CRC. Words
  // are at least five cycles apart, so the checks below are registered, some
  // of them twice, and settle between words.
  logic        in_frame, dropping;
  logic [4:0]  reasons;
  logic [1:0]  held_fill;
  logic [15:0] held [2];
  logic [7:0]  count;
  logic [31:0] crc;
  logic [15:0] crc_pairs;
  logic        crc_match, header_match, full_length, room, marker_room;
  logic        first_count, last_count, header_bad;
  logic        eof_clean;
  logic [4:0]  eof_reasons;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_match    <= 1'b0;
      header_match <= 1'b0;
      header_bad   <= 1'b0;
      full_length  <= 1'b0;
      first_count  <= 1'b0;
      last_count   <= 1'b0;
      room         <= 1'b0;
      marker_room  <= 1'b0;
      eof_clean    <= 1'b0;
      eof_reasons  <= '0;
    end else begin
      crc_match    <= (crc_pairs == '1);
      header_match <= (held[0] == HEADER);
      header_bad   <= held_fill[1] && first_count && !header_match;
      full_length  <= held_fill[1] && (count == 8'(FRAME_WORDS));
      first_count  <= (count == 8'd0);
      last_count   <= (count == 8'(FRAME_WORDS - 1));
      room         <= (fifo_free >= 11'(ROOM_NEEDED));
      marker_room  <= (fifo_free >= 11'd2);
      eof_clean    <= full_length && crc_match && (reasons == '0);
      eof_reasons  <= reasons | (!full_length ? BAD_LENGTH[4:0] :
                                 !crc_match   ? BAD_CRC[4:0]    : 5'b0);
    end
  end

  // marker waiting for room
  logic       marker_pending;
  logic [4:0] marker_reasons;

  // ==========================================================================
  // Decision, acted on one cycle later
  // ==========================================================================
  logic       close_bad;
  logic [4:0] close_reasons;
  logic       act_valid, act_close, act_sof, act_eof, act_error;
  logic [4:0] act_reasons;
  logic [15:0] act_word;

  // What a word does to the frame is judged as the word comes in, from
  // checks that settled before it, so only the lock state is left for the
  // close logic. A word with a character error counts as data.
  logic       data_now, control_now;
  logic       word_closes;
  logic [4:0] word_reasons;

  assign data_now    = (kflag == 2'b00) || word_error;
  assign control_now = !data_now && !word_sof && !word_eof && !word_idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_closes  <= 1'b0;
      word_reasons <= '0;
    end else begin
      word_closes  <= word_valid && (word_sof || control_now || (word_eof && !eof_clean) ||
                                     (data_now && full_length));
      word_reasons <= !word_valid ? 5'b0 :
                      (word_sof                ? BAD_LENGTH[4:0] : 5'b0) |
                      (control_now             ? BAD_FORMAT[4:0] : 5'b0) |
                      (word_eof                ? eof_reasons     : 5'b0) |
                      (data_now && full_length ? BAD_LENGTH[4:0] : 5'b0) |
                      (data_now && full_length && word_error ? BAD_CODE[4:0] : 5'b0);
    end
  end

  logic unlock_close, word_close;

  assign unlock_close  = in_frame && !locked && !act_close;
  assign word_close    = in_frame && (locked || act_close);
  assign close_bad     = unlock_close || (word_close && word_closes);
  assign close_reasons = reasons | (unlock_close ? BAD_CODE[4:0] : 5'b0) |
                         (word_close ? word_reasons : 5'b0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      act_valid   <= 1'b0;
      act_close   <= 1'b0;
      act_sof     <= 1'b0;
      act_eof     <= 1'b0;
      act_error   <= 1'b0;
      act_reasons <= '0;
      act_word    <= '0;
    end else begin
      act_valid   <= in_valid && in_frame && !close_bad && !sof_word;
      act_close   <= close_bad;
      act_sof     <= sof_word && locked;
      act_eof     <= in_eof;
      act_error   <= in_error;
      act_reasons <= close_reasons;
      act_word    <= in_word;
    end
  end

  // ==========================================================================
  // CRC, one nibble per cycle
  // ==========================================================================
  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  function automatic logic [31:0] crc_nibble(input logic [31:0] state_in, input logic [3:0] value);
    logic [31:0] state;
    state = state_in;
    for (int i = 0; i < 4; i++)
      state = (state >> 1) ^ ((state[0] ^ value[i]) ? POLY_REFLECTED : 32'h0);
    return state;
  endfunction

  // Each word is taken in four bits a cycle as it moves to held[0], which
  // ends before the next word. The high byte goes first, each byte from its
  // low bit. The next four bits are picked a cycle ahead.
  logic [3:0] crc_phase, crc_nibble_in;
  logic       shift_in;

  assign shift_in = act_valid && !act_eof && held_fill[0];

  // At a shift the CRC covers every word before the one moving to held[0],
  // so at the EOF the last shift compared the payload's CRC with the two
  // words left in held. The compare is taken in bit pairs at that shift,
  // a cycle before the words reach held, and crc_match joins the pairs.
  logic [31:0] crc_words;

  assign crc_words = {held[1], act_word};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      crc_pairs <= '0;
    else if (shift_in)
      for (int i = 0; i < 16; i++)
        crc_pairs[i] <= (~crc[2*i +: 2] == crc_words[2*i +: 2]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          crc_phase <= '0;
    else if (act_sof) crc_phase <= '0;
    else              crc_phase <= {crc_phase[2:0], shift_in};
  end

  // The CRC registers take the group reset, so that the placer can pack them
  // into the tiles of the group's other flip-flops (one reset net per tile).
  // The start value at SOF is then loaded through the data input.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_nibble_in <= '0;
      crc           <= '1;
    end else begin
      if (shift_in)          crc_nibble_in <= held[1][11:8];
      else if (crc_phase[0]) crc_nibble_in <= held[0][15:12];
      else if (crc_phase[1]) crc_nibble_in <= held[0][3:0];
      else if (crc_phase[2]) crc_nibble_in <= held[0][7:4];

      if (act_sof)              crc <= '1;
      else if (crc_phase != '0) crc <= crc_nibble(crc, crc_nibble_in);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [1:0] kind;

  always_comb begin
    if (first_count)      kind = ENTRY_FIRST;
    else if (last_count)  kind = ENTRY_LAST;
    else                  kind = ENTRY_BODY;
  end

  // No register below takes its own output into its clock enable. The
  // marker wait is cleared on every quiet cycle, written or not, and the
  // held words are counted in a thermometer code. Otherwise the enable
  // logic closes a loop back to its flip-flop, which the placer may put far
  // from that logic when the lane's region is full.
  logic quiet, marker_write, word_shift, frame_end;

  assign quiet        = !in_valid && !act_valid && !act_sof && !act_close && !fifo_rollback &&
                        marker_room;
  assign marker_write = marker_pending && quiet;
  assign word_shift   = act_valid && !act_eof;
  assign frame_end    = act_valid && act_eof;

  // marker, once the rollback is through, between words
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker_pending <= 1'b0;
      marker_reasons <= '0;
    end else begin
      if (act_close) begin
        marker_pending <= 1'b1;
        marker_reasons <= marker_pending ? (marker_reasons | act_reasons) : act_reasons;
      end else if (quiet) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // The entry is loaded on every cycle and read by the FIFO only with a
  // write. A marker waits for a cycle without a word, and act_valid is never
  // set beside act_sof, so the writes below cannot meet.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_write    <= 1'b0;
      fifo_entry    <= '0;
      fifo_commit   <= 1'b0;
      fifo_rollback <= 1'b0;
      frame_good    <= 1'b0;
      frame_bad     <= 1'b0;
    end else begin
      fifo_write    <= marker_write || (word_shift && held_fill[1] && !dropping);
      fifo_entry    <= marker_write ? {ENTRY_BAD, 11'b0, marker_reasons} : {kind, held[0]};
      fifo_commit   <= marker_write || frame_end;
      fifo_rollback <= act_close;
      frame_good    <= frame_end;
      frame_bad     <= marker_write;
    end
  end

  // frame state, a new frame dropped if it may not fit beside a waiting marker
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame  <= 1'b0;
      dropping  <= 1'b0;
      reasons   <= '0;
      held_fill <= '0;
      held[0]   <= '0;
      held[1]   <= '0;
      count     <= '0;
    end else begin
      if (act_sof) begin
        in_frame  <= 1'b1;
        held_fill <= '0;
        count     <= '0;
        dropping  <= !room;
        reasons   <= room ? 5'b0 : BAD_OVERFLOW[4:0];
      end else if (act_close || frame_end) begin
        in_frame <= 1'b0;
      end

      if (word_shift) begin
        reasons   <= reasons | (act_error  ? BAD_CODE[4:0]   : 5'b0) |
                                 (header_bad ? BAD_FORMAT[4:0] : 5'b0);
        held[0]   <= held[1];
        held[1]   <= act_word;
        held_fill <= {held_fill[0], 1'b1};
        if (held_fill[1]) count <= count + 8'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // a frame word must never go in ahead of the marker of the frame before
  always @(posedge clk or posedge rst) begin
    if (!rst && word_shift && held_fill[1] && !dropping && marker_pending)
      $error("lane_framer: frame word written ahead of its marker");
  end
`endif

endmodule
