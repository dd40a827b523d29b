// ============================================================================
// exchange_rx.sv : 240 Mb/s message receivers sharing one framer
// ============================================================================
// A lane delivers one word every ten cycles, so one framer visits the lanes
// in turn and keeps their CRCs and held words in distributed RAM. Payload
// words leave two words behind the lane, so the two CRC words are never
// shown as payload.

module exchange_rx #(
  parameter int                   LANES       = 5,
  parameter logic [3*LANES-1:0]   MAX_WORDS   = {LANES{3'd6}},
  parameter int                   DWELL_CHARS = 128
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0]             pin,
  output logic [LANES-1:0]             locked,
  output logic [LANES-1:0]             msg_end,
  output logic [LANES-1:0]             msg_good,
  output logic [LANES-1:0][2:0]        msg_words,
  output logic [LANES-1:0][95:0]       msg_payload
);

  import srp_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);

  // ==========================================================================
  // Lanes and waiting words
  // ==========================================================================
  logic [LANES-1:0]       word_valid, code_error, waiting;
  logic [LANES-1:0][15:0] word;
  logic [LANES-1:0][1:0]  kflag;
  logic [LANES-1:0][18:0] waiting_word;
  logic [LANE_BITS-1:0]   visit;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    link_rx_x1 #(.DWELL_CHARS (DWELL_CHARS)) u_link (
      .clk        (clk),
      .rst        (rst),
      .pin        (pin[l]),
      .word_valid (word_valid[l]),
      .word       (word[l]),
      .kflag      (kflag[l]),
      .code_error (code_error[l]),
      .locked     (locked[l])
    );

    // A word waits at most LANES cycles for its visit. A new word always
    // wins over the visit that would take the old one.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        waiting[l]      <= 1'b0;
        waiting_word[l] <= '0;
      end else if (word_valid[l]) begin
        waiting[l]      <= 1'b1;
        waiting_word[l] <= {code_error[l], kflag[l], word[l]};
      end else if (visit == LANE_BITS'(l)) begin
        waiting[l] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Visit
  // ==========================================================================
  // held_first is the older of the two words that may still turn out to be
  // CRC. The visited lane's state is read into the step registers, and is
  // written back by the step before the lane comes round again.
  logic [LANES-1:0]       in_message, damaged;
  logic [LANES-1:0][1:0]  held_count;
  logic [LANES-1:0][2:0]  count;

  (* ram_style = "distributed" *) logic [31:0] held_ram [2**LANE_BITS];
  (* ram_style = "distributed" *) logic [31:0] crc_ram  [2**LANE_BITS];

  logic                 step_valid, step_locked, step_error;
  logic [LANE_BITS-1:0] step_lane;
  logic [15:0]          step_word;
  logic [1:0]           step_kflag;
  logic                 now_in_message, now_damaged;
  logic [1:0]           now_held_count;
  logic [2:0]           now_count;
  logic [15:0]          held_first, held_second;
  logic [31:0]          crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      visit          <= '0;
      step_lane      <= '0;
      step_valid     <= 1'b0;
      step_locked    <= 1'b0;
      step_error     <= 1'b0;
      step_word      <= '0;
      step_kflag     <= '0;
      now_in_message <= 1'b0;
      now_damaged    <= 1'b0;
      now_held_count <= '0;
      now_count      <= '0;
      held_first     <= '0;
      held_second    <= '0;
      crc            <= '0;
    end else begin
      visit          <= (visit == LANE_BITS'(LANES - 1)) ? '0 : visit + 1'b1;
      step_lane      <= visit;
      step_valid     <= waiting[visit];
      step_locked    <= locked[visit];
      now_in_message <= in_message[visit];
      now_damaged    <= damaged[visit];
      now_held_count <= held_count[visit];
      now_count      <= count[visit];
      crc            <= crc_ram[visit];

      {step_error, step_kflag, step_word} <= waiting_word[visit];
      {held_first, held_second}           <= held_ram[visit];
    end
  end

  // ==========================================================================
  // Word classes
  // ==========================================================================
  logic is_sof, is_eof, is_data, is_idle;

  assign is_sof  = (step_word == WORD_SOF) && (step_kflag == KFLAG_SOF) && !step_error;
  assign is_eof  = (step_word == WORD_EOF) && (step_kflag == KFLAG_EOF) && !step_error;
  assign is_data = (step_kflag == 2'b00) || step_error;
  assign is_idle = (step_word == WORD_IDLE) && (step_kflag == KFLAG_IDLE) && !step_error;

  // ==========================================================================
  // Step of the visited lane
  // ==========================================================================
  logic [2:0]  last_count;
  logic [31:0] crc_next;

  assign last_count = MAX_WORDS[3*step_lane +: 3];

  // next state, the RAMs written only where they change
  logic        next_in_message, next_damaged;
  logic [1:0]  next_held_count;
  logic [2:0]  next_count;
  logic        end_now, good_now, payload_now, start_now, shift_now;

  always_comb begin
    next_in_message = now_in_message;
    next_damaged    = now_damaged;
    next_held_count = now_held_count;
    next_count      = now_count;
    start_now       = 1'b0;
    shift_now       = 1'b0;
    end_now         = 1'b0;
    good_now        = 1'b0;
    payload_now     = 1'b0;

    if (now_in_message && !step_locked) begin
      // lane lost in the middle
      next_in_message = 1'b0;
      end_now         = 1'b1;
    end else if (step_valid && !is_idle) begin
      // an idle inside a message is a stall of the sender
      if (is_sof) begin
        end_now         = now_in_message;
        next_in_message = 1'b1;
        next_damaged    = 1'b0;
        next_held_count = '0;
        next_count      = '0;
        start_now       = 1'b1;
      end else if (now_in_message && is_eof) begin
        next_in_message = 1'b0;
        end_now         = 1'b1;
        good_now        = !now_damaged && now_held_count == 2'd2 && now_count != '0 &&
                          ~crc == {held_first, held_second};
      end else if (now_in_message && !is_data) begin
        // stray control word inside a message
        next_in_message = 1'b0;
        end_now         = 1'b1;
      end else if (now_in_message) begin
        if (step_error) next_damaged = 1'b1;
        shift_now = 1'b1;
        if (now_held_count != 2'd2) begin
          next_held_count = now_held_count + 2'd1;
        end else if (now_count == last_count) begin
          // longer than any message of this lane
          next_in_message = 1'b0;
          end_now         = 1'b1;
        end else begin
          payload_now = 1'b1;
          next_count  = now_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_now) held_ram[step_lane] <= {held_second, step_word};
  end

  // The CRC step is registered and written back a cycle later, off the
  // visit's path. The lane's next visit comes four cycles after that.
  logic                 crc_write, crc_start;
  logic [LANE_BITS-1:0] crc_lane;
  logic [31:0]          crc_before;
  logic [15:0]          crc_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_write  <= 1'b0;
      crc_start  <= 1'b0;
      crc_lane   <= '0;
      crc_before <= '0;
      crc_data   <= '0;
    end else begin
      crc_write  <= start_now || payload_now;
      crc_start  <= start_now;
      crc_lane   <= step_lane;
      crc_before <= crc;
      crc_data   <= held_first;
    end
  end

  crc32_word u_crc (
    .crc  (crc_before),
    .data (crc_data),
    .next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (crc_write) crc_ram[crc_lane] <= crc_start ? '1 : crc_next;
  end

  // ==========================================================================
  // Lane state and results
  // ==========================================================================
  logic        payload_valid;
  logic [15:0] payload;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_message    <= '0;
      damaged       <= '0;
      held_count    <= '0;
      count         <= '0;
      msg_end       <= '0;
      msg_good      <= '0;
      msg_words     <= '0;
      payload_valid <= 1'b0;
      payload       <= '0;
    end else begin
      msg_end       <= '0;
      msg_good      <= '0;
      payload_valid <= payload_now;
      if (payload_now) payload <= held_first;

      in_message[step_lane] <= next_in_message;
      damaged[step_lane]    <= next_damaged;
      held_count[step_lane] <= next_held_count;
      count[step_lane]      <= next_count;
      if (end_now) begin
        msg_end[step_lane]   <= 1'b1;
        msg_good[step_lane]  <= good_now;
        msg_words[step_lane] <= now_count;
      end
    end
  end

  // ==========================================================================
  // Payload buffers
  // ==========================================================================
  // Words shift in from the top, so a message of MAX_WORDS words ends with
  // word k at bits 16k + 15 to 16k, and a shorter one sits that many words
  // higher. The next message reaches a buffer only four words after msg_end,
  // which leaves the caller about 40 cycles to use the payload.
  logic [LANE_BITS-1:0] payload_lane;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) payload_lane <= '0;
    else     payload_lane <= step_lane;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    localparam int BITS = 16 * int'(MAX_WORDS[3*l +: 3]);
    logic [BITS-1:0] buffer;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        buffer <= '0;
      else if (payload_valid && payload_lane == LANE_BITS'(l))
        buffer <= {payload, buffer[BITS-1:16]};
    end

    assign msg_payload[l] = 96'(buffer);
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (checking && word_valid[l] && waiting[l] && visit != LANE_BITS'(l))
        $error("exchange_rx: lane %0d word lost before its visit", l);
  end
`endif

endmodule
