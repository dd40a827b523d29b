// ============================================================================
// tb_link_check.sv : lane sources against the lane monitor
// ============================================================================

`timescale 1ps/1ps

module tb_link_check;
  import tb_pkg::*;

  int errors = 0;

  task automatic expect_code(input string what, input logic [10:0] got, input logic [10:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s encodes as %b %b, expected %b %b", what, got[10], got[9:0], want[10], want[9:0]);
    end
  endtask

  // ==========================================================================
  // Known characters
  // ==========================================================================
  // Codes are abcdei fghj with the running disparity after the character.
  initial begin
    expect_code("K28.5-", encode_char(8'hBC, 1'b1, 1'b0), {1'b1, 10'b001111_1010});
    expect_code("K28.5+", encode_char(8'hBC, 1'b1, 1'b1), {1'b0, 10'b110000_0101});
    expect_code("D16.2+", encode_char(8'h50, 1'b0, 1'b1), {1'b0, 10'b100100_0101});
    expect_code("D16.2-", encode_char(8'h50, 1'b0, 1'b0), {1'b1, 10'b011011_0101});
    expect_code("K23.7-", encode_char(8'hF7, 1'b1, 1'b0), {1'b0, 10'b111010_1000});
    expect_code("K27.7-", encode_char(8'hFB, 1'b1, 1'b0), {1'b0, 10'b110110_1000});
    expect_code("K29.7+", encode_char(8'hFD, 1'b1, 1'b1), {1'b1, 10'b010001_0111});
    expect_code("D0.0-",  encode_char(8'h00, 1'b0, 1'b0), {1'b0, 10'b100111_0100});
    expect_code("D7.0+",  encode_char(8'h07, 1'b0, 1'b1), {1'b0, 10'b000111_0100});
    expect_code("D21.5-", encode_char(8'hB5, 1'b0, 1'b0), {1'b0, 10'b101010_1010});
    expect_code("D3.3-",  encode_char(8'h63, 1'b0, 1'b0), {1'b0, 10'b110001_1100});
    expect_code("D17.7-", encode_char(8'hF1, 1'b0, 1'b0), {1'b1, 10'b100011_0111});
    expect_code("D11.7-", encode_char(8'hEB, 1'b0, 1'b0), {1'b1, 10'b110100_1110});
    expect_code("D11.7+", encode_char(8'hEB, 1'b0, 1'b1), {1'b0, 10'b110100_1000});
    expect_code("D14.7+", encode_char(8'hEE, 1'b0, 1'b1), {1'b0, 10'b011100_1000});
  end

  // ==========================================================================
  // Code properties over every data byte
  // ==========================================================================
  // Each code is balanced or off by two in the direction the disparity allows,
  // holds no run longer than five and no comma, and every code is unique.
  initial begin
    logic [10:0] result;
    logic [10:0] previous;
    logic [10:0] follow;
    logic [39:0] line;
    int seen [logic [9:0]];
    int ones;
    for (int rd = 0; rd < 2; rd++) begin
      for (int d = 0; d < 256; d++) begin
        result = encode_char(d[7:0], 1'b0, rd[0]);
        ones = count_ones(result[9:0]);
        if (!(ones == 5 || (rd == 0 && ones == 6) || (rd == 1 && ones == 4))) begin
          errors++;
          $display("ERROR D%0d.%0d rd %0d has %0d ones", d % 32, d / 32, rd, ones);
        end
        for (int i = 0; i + 6 <= 10; i++)
          if (result[9-i -: 6] == 6'b111111 || result[9-i -: 6] == 6'b000000) begin
            errors++;
            $display("ERROR D%0d.%0d rd %0d has a run of six", d % 32, d / 32, rd);
          end
        for (int i = 0; i + 7 <= 10; i++)
          if (result[9-i -: 7] == 7'b0011111 || result[9-i -: 7] == 7'b1100000) begin
            errors++;
            $display("ERROR D%0d.%0d rd %0d holds a comma", d % 32, d / 32, rd);
          end
        if (seen.exists(result[9:0]) && seen[result[9:0]] != d) begin
          errors++;
          $display("ERROR code %b used by bytes %0d and %0d", result[9:0], seen[result[9:0]], d);
        end
        seen[result[9:0]] = d;
      end
    end

    // The bad character, followed by D0.0 as the lane sources send it, is no
    // valid code, leaves the disparity as it was and forms no comma with any
    // data character before or after the pair.
    for (int rd = 0; rd < 2; rd++) begin
      result = bad_char(rd[0]);
      follow = encode_char(8'h00, 1'b0, result[10]);
      if (seen.exists(result[9:0]) || result[10] != rd[0]) begin
        errors++;
        $display("ERROR bad character %b is a data code or changes the disparity", result[9:0]);
      end
      for (int d = 0; d < 256; d++) begin
        for (int other = 0; other < 2; other++) begin
          previous = encode_char(d[7:0], 1'b0, other[0]);
          line = {previous[9:0], result[9:0], follow[9:0], previous[9:0]};
          for (int i = 0; i + 7 <= 40; i++)
            if (line[39-i -: 7] == 7'b0011111 || line[39-i -: 7] == 7'b1100000) begin
              errors++;
              $display("ERROR bad character next to D%0d.%0d makes a comma", d % 32, d / 32);
            end
        end
      end
    end
  end

  // ==========================================================================
  // Lanes from the sources to the monitor
  // ==========================================================================
  logic        machine_clk = 1'b0;
  logic        fwd_clk;
  logic [5:0]  lane;
  logic        flag_lane;
  logic        group_done, flag_done;
  int          fd;
  string       case_dir;
  int          messages [3];
  longint      last [3];
  logic [2:0]  busy;

  initial forever begin
    #(25_000 - $time % 25_000);
    machine_clk = 1'b1;
    #12_500;
    machine_clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    fd = $fopen({case_dir, "/received_neighbor.txt"}, "w");
  end

  // lane 0 without skew, lane 5 one nanosecond early, both drifting
  tb_frame_group #(.GROUP(0)) u_group (
    .started    (1'b1),
    .t0_ps      (64'd0),
    .drift_mppm (120_000),
    .skew_ps    ({16'(-1000), 16'd300, 16'd0, 16'd0, 16'd0, 16'd0}),
    .stop       (1'b0),
    .fwd_clk    (fwd_clk),
    .lane       (lane),
    .done       (group_done)
  );

  tb_meso_lane #(.LANE(24)) u_flag (
    .machine_clk (machine_clk),
    .started     (1'b1),
    .t0_ps       (64'd0),
    .phase_ps    (4100),
    .serial      (flag_lane),
    .done        (flag_done)
  );

  tb_serial_monitor #(.NAME("frame0"), .BIT_PS(1.0e6 / 600.0)) u_monitor0 (
    .serial (lane[0]), .checking (1'b1), .tolerate (1'b0), .dump_fd (fd),
    .messages (messages[0]), .last_message_ps (last[0]), .busy (busy[0]));
  tb_serial_monitor #(.NAME("frame5"), .BIT_PS(1.0e6 / 600.0)) u_monitor5 (
    .serial (lane[5]), .checking (1'b1), .tolerate (1'b0), .dump_fd (fd),
    .messages (messages[1]), .last_message_ps (last[1]), .busy (busy[1]));
  tb_serial_monitor #(.NAME("flag")) u_monitor_flag (
    .serial (flag_lane), .checking (1'b1), .tolerate (1'b0), .dump_fd (fd),
    .messages (messages[2]), .last_message_ps (last[2]), .busy (busy[2]));

  initial begin
    longint limit;
    if (!$value$plusargs("limit_ns=%d", limit)) limit = 200_000;
    #1;
    while (!(group_done && flag_done) && $time < limit * 1000) #(100_000);
    #(5_000_000);
    $fclose(fd);
    $display("errors %0d messages %0d %0d %0d", errors, messages[0], messages[1], messages[2]);
    $finish;
  end

endmodule
