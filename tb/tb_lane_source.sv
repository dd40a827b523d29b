// ============================================================================
// tb_lane_source.sv : 8b/10b word source for one serial lane
// ============================================================================

module tb_lane_source
  import tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        started,
  input  longint      t0_ps,
  output logic        done
);

  // ==========================================================================
  // Message file
  // ==========================================================================
  // Each message is a line "<start_ps> <words>" followed by its tokens. Start
  // times are relative to T0.
  int          fd;
  longint      message_start;
  int          message_words;
  logic        message_pending;
  int          words_left;
  int          messages_sent;
  string       name;

  function automatic string lane_name(input int index);
    if (index < 24) return $sformatf("frame%0d", index);
    case (index)
      24:      return "flag";
      25:      return "nbr_n";
      26:      return "nbr_e";
      27:      return "nbr_s";
      default: return "nbr_w";
    endcase
  endfunction

  task automatic read_header();
    int count;
    count = $fscanf(fd, "%d %d", message_start, message_words);
    message_pending = (count == 2);
  endtask

  // Start-up message, "<words>" and its tokens, repeated every
  // SETUP_PERIOD_PS from the lock of the lanes until T0
  localparam longint SETUP_PERIOD_PS = 2_000_000;

  logic [19:0] setup_tokens [$];
  longint      setup_next = 0;
  int          setup_left = 0;
  int          setup_index = 0;
  int          setup_sent = 0;

  task automatic read_setup(input string case_dir);
    int          setup_fd;
    int          count;
    logic [19:0] token;
    setup_fd = $fopen({case_dir, "/lane_", name, "_setup.txt"}, "r");
    if (setup_fd == 0) return;
    if ($fscanf(setup_fd, "%d", count) == 1)
      for (int i = 0; i < count; i++)
        if ($fscanf(setup_fd, "%h", token) == 1) setup_tokens.push_back(token);
    $fclose(setup_fd);
  endtask

  initial begin
    string case_dir;
    name = lane_name(LANE);
    fd = 0;
    message_pending = 1'b0;
    words_left = 0;
    messages_sent = 0;
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      fd = $fopen({case_dir, "/lane_", name, ".txt"}, "r");
      if (fd != 0) read_header();
      read_setup(case_dir);
    end
  end

  // closed-loop runs take their messages from the accepted events
  logic events_active;
  logic events_done;

  tb_event_source #(.LANE(LANE)) u_events (
    .active (events_active),
    .done   (events_done)
  );

  assign done = !message_pending && words_left == 0 && setup_left == 0 && events_done;

  // ==========================================================================
  // Encoder
  // ==========================================================================
  logic        disparity = 1'b0;
  logic [19:0] code;
  int          bit_index = 20;

  task automatic load_word();
    logic [19:0] token;
    logic [24:0] read_token;
    logic [4:0]  flip;
    logic [10:0] result;
    token = TOKEN_IDLE;
    flip  = '0;

    // start-up message, finished before any message of the case
    if (words_left == 0 && setup_left == 0 && !started && setup_messages_on &&
        setup_tokens.size() != 0 && $time >= setup_next) begin
      setup_left  = setup_tokens.size();
      setup_index = 0;
      setup_next  = $time + SETUP_PERIOD_PS;
    end
    if (setup_left > 0) begin
      token = setup_tokens[setup_index];
      setup_index++;
      setup_left--;
      if (setup_left == 0) setup_sent++;
    end

    if (words_left == 0 && setup_left == 0 && token == TOKEN_IDLE && message_pending && started &&
        $time >= t0_ps + message_start) begin
      words_left = message_words;
      message_pending = 1'b0;
      messages_sent++;
      $display("%0t NOTE lane %s message %0d starts at T0+%0d ns", $time, name,
               messages_sent, ($time - t0_ps) / 1000);
    end

    if (words_left > 0) begin
      if ($fscanf(fd, "%h", read_token) != 1) begin
        $display("%0t ERROR lane %s message file ends inside a message", $time, name);
        read_token = 25'(TOKEN_IDLE);
      end
      token = read_token[19:0];
      flip  = read_token[24:20];
      words_left--;
      if (words_left == 0) read_header();
    end

    if (events_active) u_events.next_token(token);

    if (token[18]) result = bad_char(disparity);
    else           result = encode_char(token[15:8], token[17], disparity);
    disparity  = result[10];
    code[19:10] = result[9:0];

    // The lane goes on from the disparity that the sent form leaves. Every
    // decoder agrees on it for an unbalanced form such as that of D16.2.
    result = encode_char(token[7:0], token[16], disparity ^ token[19]);
    disparity  = result[10];
    code[9:0]  = result[9:0];

    // planted line bit, after the encoder so the disparity runs on unchanged
    if (flip != 0) begin
      code[20 - flip] = ~code[20 - flip];
      $display("%0t NOTE lane %s line bit %0d of word %h flipped", $time, name, flip - 1, token[15:0]);
    end
  endtask

  // next line bit, bit a of the high character first
  task automatic next_bit(output logic value);
    if (bit_index == 20) begin
      load_word();
      bit_index = 0;
    end
    value = code[19 - bit_index];
    bit_index++;
  endtask

endmodule
