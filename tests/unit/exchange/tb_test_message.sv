// ============================================================================
// tb_test_message.sv : test message source and counts
// ============================================================================

`timescale 1ps/1ps

module tb_test_message;

  localparam time CYCLE  = 8334;
  localparam int  CHECKS = 79;

  logic clk = 1'b0;

  always #(CYCLE / 2) clk = !clk;

  int checks   = 0;
  int failures = 0;

  function automatic void check(input string name, input logic good, input string detail);
    checks++;
    if (!good) failures++;
    $display("%s  %s  (%s)", good ? "PASS" : "FAIL", name, detail);
  endfunction

  // simple generator, so every run draws the same traffic
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================
  logic             source_rst = 1'b1;
  logic             take       = 1'b0;
  logic [15:0]      tag;
  logic [4:0][15:0] payload;

  test_message_source u_source (
    .clk     (clk),
    .rst     (source_rst),
    .take    (take),
    .tag     (tag),
    .payload (payload)
  );

  // PRBS-31 bits, b[n] = b[n-31] xor b[n-28] from 31 ones
  localparam int MODEL_MESSAGES = 6000;

  bit prbs [31 + 80 * MODEL_MESSAGES];

  initial begin
    for (int n = 0; n < 31; n++) prbs[n] = 1'b1;
    for (int n = 31; n < $size(prbs); n++) prbs[n] = prbs[n - 31] ^ prbs[n - 28];
  end

  function automatic logic [4:0][15:0] model_payload(input int message);
    logic [4:0][15:0] words;
    for (int w = 0; w < 5; w++)
      for (int i = 0; i < 16; i++)
        words[w][15 - i] = prbs[31 + 80 * message + 16 * w + i];
    return words;
  endfunction

  function automatic logic [4:0][15:0] words5(input logic [15:0] w0, w1, w2, w3, w4);
    return {w4, w3, w2, w1, w0};
  endfunction

  function automatic string show(input logic [15:0] shown_tag, input logic [4:0][15:0] words);
    return $sformatf("%04h: %04h %04h %04h %04h %04h", shown_tag,
                     words[0], words[1], words[2], words[3], words[4]);
  endfunction

  // Data Formats, section 5.5
  logic [15:0]      table_tag     [3];
  logic [4:0][15:0] table_payload [3];

  initial begin
    table_tag[0]     = 16'h7000;
    table_tag[1]     = 16'h7001;
    table_tag[2]     = 16'h7002;
    table_payload[0] = words5(16'h0000, 16'h000E, 16'h0000, 16'h00FC, 16'h0000);
    table_payload[1] = words5(16'h0E38, 16'h0000, 16'hFFF0, 16'h000E, 16'h00E0);
    table_payload[2] = words5(16'h00FC, 16'h0FC0, 16'h0E38, 16'hE380, 16'hFFFF);
  end

  // one cycle, with the message the source must show after it
  int shown;
  int source_cycles;
  int source_wrong;

  task automatic source_cycle(input logic take_now, input logic reset_now);
    take       = take_now;
    source_rst = reset_now;
    @(posedge clk);
    #1;
    if (reset_now) shown = 0;
    else if (take_now) shown++;
    take       = 1'b0;
    source_rst = 1'b0;
    source_cycles++;
    if (tag !== {4'h7, 12'(shown)} || payload !== model_payload(shown)) begin
      source_wrong++;
      if (source_wrong <= 5)
        $display("      message %0d: shown %s, expected %s", shown, show(tag, payload),
                 show({4'h7, 12'(shown)}, model_payload(shown)));
    end
  endtask

  task automatic expect_table(input string name, input int row);
    check(name, tag === table_tag[row] && payload === table_payload[row],
          $sformatf("shown %s, table %s", show(tag, payload), show(table_tag[row], table_payload[row])));
  endtask

  // held: take in every cycle, pulsed: one take then 1 to 3 idle cycles,
  // mixed: take in half the cycles
  typedef enum {HELD, PULSED, MIXED} take_pattern;

  task automatic source_run(input string name, input take_pattern pattern, input int last);
    int first;
    first         = shown;
    source_cycles = 0;
    source_wrong  = 0;
    while (shown < last) begin
      case (pattern)
        HELD:    source_cycle(1'b1, 1'b0);
        PULSED:  begin
                   source_cycle(1'b1, 1'b0);
                   repeat (1 + draw(3)) source_cycle(1'b0, 1'b0);
                 end
        default: source_cycle(draw(2) == 1, 1'b0);
      endcase
    end
    check($sformatf("source %s, messages %0d to %0d against the PRBS-31 model", name, first, shown),
          source_wrong == 0, $sformatf("%0d cycles, %0d wrong", source_cycles, source_wrong));
  endtask

  task automatic test_source();
    int wrong;

    // model against the table
    wrong = 0;
    for (int m = 0; m < 3; m++)
      if (model_payload(m) !== table_payload[m]) wrong++;
    check("PRBS-31 model gives the payloads of the Data Formats table", wrong == 0,
          $sformatf("%0d of 3 differ", wrong));

    // reset with take set in some cycles
    source_cycle(1'b1, 1'b1);
    source_cycle(1'b0, 1'b1);
    source_cycle(1'b1, 1'b1);
    expect_table("source first cycle after reset, message 0", 0);

    repeat (4) source_cycle(1'b0, 1'b0);
    expect_table("source holds message 0 without take", 0);
    source_cycle(1'b1, 1'b0);
    expect_table("source message 1 after one take", 1);
    source_cycle(1'b0, 1'b0);
    expect_table("source holds message 1 the cycle after", 1);
    source_cycle(1'b1, 1'b0);
    expect_table("source message 2 after a second take", 2);

    // several thousand messages, the sequence number wrapping
    source_run("take pulsed", PULSED, 1000);
    source_run("take held", HELD, 3000);
    source_run("take mixed", MIXED, 4095);
    check("source sequence number 4095", tag === 16'h7FFF, $sformatf("tag %04h", tag));
    source_cycle(1'b1, 1'b0);
    check("source sequence number wraps from 4095 to 0",
          tag === 16'h7000 && payload === model_payload(4096) && payload !== table_payload[0],
          $sformatf("shown %s, model %s", show(tag, payload), show(16'h7000, model_payload(4096))));
    source_cycle(1'b1, 1'b0);
    check("source sequence number 1 after the wrap", tag === 16'h7001 && payload === model_payload(4097),
          $sformatf("shown %s", show(tag, payload)));
    source_run("take held across", HELD, 4600);
    source_run("take pulsed across", PULSED, 5200);

    // reset in the middle, take held through it
    source_cycle(1'b1, 1'b0);
    source_cycle(1'b1, 1'b1);
    expect_table("source mid-run reset with take, message 0", 0);
    source_cycle(1'b1, 1'b0);
    expect_table("source message 1 after the mid-run reset", 1);
    source_cycle(1'b1, 1'b0);
    expect_table("source message 2 after the mid-run reset", 2);
    source_run("after the mid-run reset, take mixed", MIXED, 300);

    // longer reset with take toggling
    source_cycle(1'b1, 1'b1);
    source_cycle(1'b0, 1'b1);
    source_cycle(1'b1, 1'b1);
    source_cycle(1'b1, 1'b1);
    expect_table("source four-cycle reset, message 0", 0);
    source_run("after the four-cycle reset, take held", HELD, 700);
  endtask

  // ==========================================================================
  // Counts
  // ==========================================================================
  logic        counts_rst      = 1'b1;
  logic        locked          = 1'b1;
  logic        good_test       = 1'b0;
  logic [11:0] sequence_number = '0;
  logic        good_other      = 1'b0;
  logic        bad             = 1'b0;
  logic        clear           = 1'b0;
  logic        latch           = 1'b0;
  logic [47:0] good_latched, bad_latched, lost_latched;

  test_message_counts u_counts (
    .clk             (clk),
    .rst             (counts_rst),
    .locked          (locked),
    .good_test       (good_test),
    .sequence_number (sequence_number),
    .good_other      (good_other),
    .bad             (bad),
    .clear           (clear),
    .latch           (latch),
    .good_latched    (good_latched),
    .bad_latched     (bad_latched),
    .lost_latched    (lost_latched)
  );

  // reference model of section 10.5, advanced with the inputs of each cycle
  logic [47:0] model_good, model_bad, model_lost;
  logic [47:0] model_good_latched, model_bad_latched, model_lost_latched;
  longint      model_bad_since_good;
  logic [11:0] model_expected;
  logic        model_valid;

  function automatic void model_step();
    logic [11:0] gap;
    if (counts_rst) begin
      {model_good, model_bad, model_lost}                         = '0;
      {model_good_latched, model_bad_latched, model_lost_latched} = '0;
      model_bad_since_good = 0;
      model_expected       = '0;
      model_valid          = 1'b0;
      return;
    end

    // latch takes the counts before this cycle's update
    if (latch) begin
      model_good_latched = model_good;
      model_bad_latched  = model_bad;
      model_lost_latched = model_lost;
    end

    // clear first, so a message in its cycle counts after it
    if (clear) begin
      {model_good, model_bad, model_lost} = '0;
      model_bad_since_good = 0;
    end

    if (!locked) model_valid = 1'b0;
    if (good_test) begin
      model_good++;
      if (model_valid) begin
        gap = sequence_number - model_expected;
        if (longint'(gap) > model_bad_since_good) model_lost += 48'(longint'(gap) - model_bad_since_good);
      end
      model_expected       = sequence_number + 12'd1;
      model_valid          = locked;
      model_bad_since_good = 0;
    end else if (good_other) begin
      model_valid = 1'b0;
    end else if (bad && model_valid) begin
      model_bad++;
      model_bad_since_good++;
    end
  endfunction

  // one cycle, the latched outputs compared with the model in every cycle
  int counts_cycles;
  int counts_wrong;

  task automatic counts_cycle();
    model_step();
    @(posedge clk);
    #1;
    good_test  = 1'b0;
    good_other = 1'b0;
    bad        = 1'b0;
    clear      = 1'b0;
    latch      = 1'b0;
    counts_rst = 1'b0;
    counts_cycles++;
    if ({good_latched, bad_latched, lost_latched} !==
        {model_good_latched, model_bad_latched, model_lost_latched}) begin
      counts_wrong++;
      if (counts_wrong <= 5)
        $display("      cycle %0d: latched %0d %0d %0d, model %0d %0d %0d", counts_cycles,
                 good_latched, bad_latched, lost_latched,
                 model_good_latched, model_bad_latched, model_lost_latched);
    end
  endtask

  task automatic send_good(input int number);
    good_test       = 1'b1;
    sequence_number = 12'(number);
    counts_cycle();
  endtask

  task automatic send_bad(input int times = 1);
    repeat (times) begin
      bad = 1'b1;
      counts_cycle();
    end
  endtask

  task automatic send_other();
    good_other = 1'b1;
    counts_cycle();
  endtask

  task automatic expect_latched(input string name, input longint good, input longint bad_expected,
                                input longint lost);
    check(name, good_latched === 48'(good) && bad_latched === 48'(bad_expected) &&
                lost_latched === 48'(lost),
          $sformatf("good %0d bad %0d lost %0d, expected %0d %0d %0d", good_latched, bad_latched,
                    lost_latched, good, bad_expected, lost));
  endtask

  task automatic latch_counts(input string name, input longint good, input longint bad_expected,
                              input longint lost);
    latch = 1'b1;
    counts_cycle();
    expect_latched(name, good, bad_expected, lost);
  endtask

  task automatic counts_reset(input int cycles = 1);
    repeat (cycles) begin
      counts_rst = 1'b1;
      counts_cycle();
    end
  endtask

  task automatic test_counts();
    counts_reset(3);
    expect_latched("counts first cycle after reset", 0, 0, 0);
    latch_counts("latch in the first cycle after reset", 0, 0, 0);

    // the rules of section 10.5
    send_bad(2);
    latch_counts("bad not counted before the first good test message", 0, 0, 0);
    send_good(100);
    latch_counts("first good test message starts the sequence, no loss", 1, 0, 0);
    send_good(101);
    send_good(102);
    latch_counts("good messages in order", 3, 0, 0);
    send_good(105);
    latch_counts("gap of 2 counted as lost", 4, 0, 2);
    send_bad(2);
    send_good(109);
    latch_counts("gap of 3 less 2 bad since the last good", 5, 2, 3);
    send_bad(3);
    send_good(111);
    latch_counts("gap of 1 less 3 bad counts no loss", 6, 5, 3);
    send_good(113);
    latch_counts("a good message clears the bad since the last good", 7, 5, 4);
    send_good(113);
    latch_counts("repeated number, gap of 4095", 8, 5, 4099);

    // invalid expected number
    send_other();
    send_bad();
    send_good(4094);
    latch_counts("good message of another type, no loss and no bad counted after it", 9, 5, 4099);
    send_good(4095);
    send_good(0);
    send_good(2);
    latch_counts("sequence wraps from 4095 to 0, then a gap of 1", 12, 5, 4100);
    send_other();
    send_good(4093);
    send_good(1);
    latch_counts("gap of 3 across the wrap", 14, 5, 4103);

    locked = 1'b0;
    repeat (3) counts_cycle();
    locked = 1'b1;
    counts_cycle();
    send_bad();
    send_good(700);
    latch_counts("loss of lock, no loss and no bad counted after it", 15, 5, 4103);
    locked = 1'b0;
    counts_cycle();
    locked = 1'b1;
    send_good(703);
    latch_counts("one cycle without lock", 16, 5, 4103);

    // back to back in consecutive cycles
    send_bad();
    send_good(705);
    send_good(707);
    send_bad();
    send_bad();
    send_good(709);
    latch_counts("messages in consecutive cycles", 19, 8, 4104);

    // more bad messages than the sequence number can express
    send_bad(4100);
    send_good(715);
    latch_counts("4,100 bad since the last good, gap of 5, no loss", 20, 4108, 4104);

    // good test message in an unlocked cycle
    locked = 1'b0;
    send_good(720);
    locked = 1'b1;
    send_bad();
    send_good(730);
    send_good(732);
    latch_counts("good message while unlocked counted good, no loss, number left invalid", 23, 4108, 4105);

    // reset in the middle, the latch holding counts
    counts_reset();
    expect_latched("counts first cycle after a mid-run reset", 0, 0, 0);
    latch_counts("latch in the first cycle after a mid-run reset", 0, 0, 0);
    send_bad();
    send_good(7);
    send_good(9);
    latch_counts("after reset no loss at the first good, bad not counted before it", 2, 0, 1);

    // counter clear
    send_bad(2);
    send_good(13);
    latch_counts("counts before the clear", 3, 2, 2);
    clear = 1'b1;
    counts_cycle();
    expect_latched("clear leaves the latched counts (row 42)", 3, 2, 2);
    latch_counts("latch after the clear takes the counts since it (row 42)", 0, 0, 0);
    send_good(16);
    latch_counts("clear keeps the expected number, gap of 2", 1, 0, 2);
    send_bad(2);
    clear = 1'b1;
    counts_cycle();
    send_good(19);
    latch_counts("clear zeroes the bad since the last good", 1, 0, 2);
    send_good(20);
    latch_counts("clear keeps the expected number valid", 2, 0, 2);

    // latch in the cycle of an update, row 41
    latch = 1'b1;
    send_good(21);
    expect_latched("latch with a good message takes the counts before it (row 41)", 2, 0, 2);
    latch_counts("the next latch shows the good message", 3, 0, 2);
    latch = 1'b1;
    send_bad();
    expect_latched("latch with a bad message takes the counts before it (row 41)", 3, 0, 2);
    latch_counts("the next latch shows the bad message", 3, 1, 2);
    latch = 1'b1;
    send_good(25);
    expect_latched("latch with a lost count update takes the counts before it (row 41)", 3, 1, 2);
    latch_counts("the next latch shows the loss", 4, 1, 4);

    // clear in the cycle of an update
    send_good(26);
    latch_counts("counts before the clears", 5, 1, 4);
    clear = 1'b1;
    send_good(27);
    latch_counts("clear with a good message, counted after the clear", 1, 0, 0);
    send_good(28);
    latch_counts("clear with a good message, its number taken as expected", 2, 0, 0);
    clear = 1'b1;
    send_bad();
    send_good(30);
    latch_counts("clear with a bad message, counted after the clear, gap of 1 less 1 bad", 1, 1, 0);
    send_good(31);
    clear = 1'b1;
    send_good(35);
    latch_counts("clear with a gap of 3, the loss counted after the clear", 1, 0, 3);
    send_good(36);
    latch_counts("after the clear with a gap, the sequence goes on", 2, 0, 3);

    // latch in the cycle of a clear
    send_bad();
    send_good(39);
    latch_counts("counts before the latch and clear", 3, 1, 4);
    send_good(40);
    latch = 1'b1;
    clear = 1'b1;
    counts_cycle();
    expect_latched("latch with a clear takes the counts before the clear", 4, 1, 4);
    latch_counts("the next latch shows the clear", 0, 0, 0);
    send_good(42);
    latch = 1'b1;
    clear = 1'b1;
    send_bad();
    expect_latched("latch, clear and bad message together, counts before them", 1, 0, 1);
    latch_counts("the next latch shows the bad message counted after the clear", 0, 1, 0);

    // reset wins over a latch and a message
    send_good(43);
    latch_counts("counts before the reset with latch", 1, 1, 0);
    latch = 1'b1;
    good_test = 1'b1;
    sequence_number = 12'd44;
    counts_reset();
    expect_latched("reset with latch and good message, first cycle after", 0, 0, 0);
    latch_counts("reset with latch and good message, nothing counted", 0, 0, 0);

    test_preload();
    test_random();
  endtask

  // counts near the 32-bit wrap (finding C5)
  task automatic test_preload();
    send_good(100);
    latch_counts("counts before the preload", 1, 0, 0);
    u_counts.good_count = 48'h0000_FFFF_FFFD;
    u_counts.bad_count  = 48'h0000_FFFF_FFFE;
    u_counts.lost_count = 48'h0000_FFFF_FFFF;
    model_good = 48'h0000_FFFF_FFFD;
    model_bad  = 48'h0000_FFFF_FFFE;
    model_lost = 48'h0000_FFFF_FFFF;
    latch_counts("latch after the preload to 2^32 - 3, - 2 and - 1", 64'hFFFF_FFFD, 64'hFFFF_FFFE,
                 64'hFFFF_FFFF);

    send_good(101);
    send_good(102);
    latch_counts("good 2^32 - 1", 64'hFFFF_FFFF, 64'hFFFF_FFFE, 64'hFFFF_FFFF);
    send_good(103);
    send_bad();
    send_bad();
    send_good(107);
    latch_counts("good, bad and lost across the 32-bit wrap", 64'h1_0000_0001, 64'h1_0000_0000,
                 64'h1_0000_0000);
    check("bit 32 of each latched count set",
          good_latched[32] && bad_latched[32] && lost_latched[32],
          $sformatf("%b %b %b", good_latched[32], bad_latched[32], lost_latched[32]));
    check("latched high parts, bits 47 to 32, read 1",
          good_latched[47:32] === 16'd1 && bad_latched[47:32] === 16'd1 && lost_latched[47:32] === 16'd1,
          $sformatf("%04h %04h %04h", good_latched[47:32], bad_latched[47:32], lost_latched[47:32]));
    check("latched low parts, bits 31 to 0, read 1, 0 and 0",
          good_latched[31:0] === 32'd1 && bad_latched[31:0] === 32'd0 && lost_latched[31:0] === 32'd0,
          $sformatf("%08h %08h %08h", good_latched[31:0], bad_latched[31:0], lost_latched[31:0]));
    repeat (3) send_good(108);
    latch_counts("counting on past the wrap", 64'h1_0000_0004, 64'h1_0000_0000, 64'h1_0000_0000 + 2 * 4095);

    // carry into bit 47
    latch = 1'b1;
    counts_cycle();
    u_counts.good_count = 48'h7FFF_FFFF_FFFF;
    model_good = 48'h7FFF_FFFF_FFFF;
    send_good(109);
    latch_counts("good from 2^47 - 1 to 2^47", 64'h8000_0000_0000, 64'h1_0000_0000,
                 64'h1_0000_0000 + 2 * 4095);
    clear = 1'b1;
    counts_cycle();
    latch_counts("clear after the preload", 0, 0, 0);
  endtask

  // random traffic against the model
  task automatic test_random();
    int latches = 0;
    int wrong   = 0;
    int pick;
    for (int i = 0; i < 40000; i++) begin
      pick = draw(1000);
      if (pick < 300) begin
        good_test = 1'b1;
        case (draw(20))
          0:       sequence_number = 12'(draw(4096));
          1, 2:    sequence_number = model_expected + 12'(1 + draw(5));
          3:       sequence_number = model_expected - 12'd1;
          default: sequence_number = model_expected;
        endcase
      end else if (pick < 400) begin
        bad = 1'b1;
      end else if (pick < 410) begin
        good_other = 1'b1;
      end else if (pick < 414) begin
        locked = 1'b0;
        repeat (1 + draw(3)) counts_cycle();
        locked = 1'b1;
      end
      if (draw(1000) < 4) clear = 1'b1;
      if (draw(100) < 3) latch = 1'b1;
      if (latch) latches++;
      counts_cycle();
      if ({good_latched, bad_latched, lost_latched} !==
          {model_good_latched, model_bad_latched, model_lost_latched}) wrong++;
    end
    check("random traffic, every latch against the model", wrong == 0 && latches > 1000,
          $sformatf("%0d latches, %0d wrong, last good %0d bad %0d lost %0d", latches, wrong,
                    model_good_latched, model_bad_latched, model_lost_latched));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    test_source();
    test_counts();
    check("latched outputs against the model in every cycle", counts_wrong == 0,
          $sformatf("%0d cycles, %0d wrong", counts_cycles, counts_wrong));

    $display("tb_test_message: %0d checks, %0d failures, %0d expected checks", checks, failures,
             CHECKS);
    // The failing branch is kept apart because the simulator runs on past
    // $finish to the end of the block.
    if (failures == 0 && checks == CHECKS) begin
      $display("tb_test_message: PASS");
      $finish;
    end else begin
      $display("tb_test_message: FAIL");
      $fatal(1);
    end
  end

  initial begin
    #(CYCLE * 1000000);
    $display("tb_test_message: FAIL, timeout after %0d checks", checks);
    $fatal(1);
  end

endmodule
