// ============================================================================
// tb_link_scan.sv : long scan of one lane against a windowed lane model
// ============================================================================

`timescale 1ns/1ps

module scan_bench #(
  parameter string NAME       = "link",
  parameter int    SCAN_TAPS  = 128,
  parameter int    COMMA_WAIT = 1024,
  parameter int    SETTLE     = 16,
  parameter bit    FRAME      = 1'b0,
  parameter int    SEED       = 1
) (
  output bit finished,
  output int errors
);

  localparam int  LATENCY_MAX = 8;
  localparam int  EDGE        = 2;
  localparam int  LATE        = 24;
  localparam longint NEVER    = 64'h7FFF_FFFF_FFFF;

  // tap modes of the lane model
  localparam int NORMAL       = 0;
  localparam int NO_COMMA     = 1;
  localparam int COMMA_INSIDE = 2;
  localparam int COMMA_AFTER  = 3;
  localparam int ALL_ERRORS   = 4;
  localparam int ALMOST_FULL  = 5;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic        request = 1'b0;
  logic [4:0]  k = '0;
  logic        char_valid = 1'b0, char_error = 1'b0, char_comma = 1'b0;
  wire         active, delay_loadn, delay_move, result_valid;
  wire  [6:0]  result_tap;
  wire  [15:0] result_count;

  link_scan #(.SCAN_TAPS (SCAN_TAPS), .COMMA_WAIT (COMMA_WAIT), .SETTLE (SETTLE)) u_scan (
    .clk, .rst, .request, .k, .char_valid, .char_error, .char_comma,
    .active, .delay_loadn, .delay_move, .result_valid, .result_tap, .result_count
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 40) $display("FAIL %s %0t %s", NAME, $time, what);
    end
  endtask

  // ==========================================================================
  // Lane model
  // ==========================================================================
  int     tap_mode [128];
  int     window_first [2], window_last [2];
  int     spacing_low = 20, spacing_high = 40;
  int     random_state = SEED;

  longint cycle = 0;
  int     tap = 57;
  longint set_time = 0;
  int     tap_events = 0;
  bit     loadn_q = 1'b1, move_q = 1'b0, active_q = 1'b0, request_q = 1'b0;

  longint next_char = 3;
  bit     short_gap = 1'b0;
  int     since_comma = 0, spacing = 30;
  longint comma_hold_until = 0;
  bit     comma_due = 1'b0;

  // characters at the present tap: sample time, commas, running error sum
  longint char_time [$];
  int     comma_index [$];
  int     error_sum [$];

  // results
  int     next_tap = 0, results = 0;
  longint last_result = -1000;
  int     latency_low = 1000, latency_high = -1;

  function automatic int draw(input int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7FFFFF) % range;
  endfunction

  function automatic bit in_window(input int t);
    return (t >= window_first[0] && t <= window_last[0]) ||
           (t >= window_first[1] && t <= window_last[1]);
  endfunction

  // the tap is set: the log starts again, and some modes place the first comma
  task automatic tap_set(input int new_tap);
    tap = new_tap;
    set_time = cycle;
    tap_events++;
    char_time.delete();
    comma_index.delete();
    error_sum.delete();
    error_sum.push_back(0);
    comma_due = 1'b0;
    comma_hold_until = 0;
    case (tap_mode[tap])
      NO_COMMA:     comma_hold_until = NEVER;
      COMMA_INSIDE: begin comma_hold_until = cycle + SETTLE + COMMA_WAIT - LATE; comma_due = 1'b1; end
      COMMA_AFTER:  begin comma_hold_until = cycle + SETTLE + COMMA_WAIT + LATE; comma_due = 1'b1; end
      ALMOST_FULL:  begin comma_hold_until = cycle + SETTLE + 10; comma_due = 1'b1; end
      default: ;
    endcase
  endtask

  // the 2^k characters after one comma, or a missing comma
  task automatic check_result();
    int     n = 1 << k;
    longint low = set_time + SETTLE - EDGE, low_sure = set_time + SETTLE + EDGE;
    longint high_sure = set_time + SETTLE + COMMA_WAIT - 8, high = set_time + SETTLE + COMMA_WAIT + 8;
    bit     matched = 1'b0, sure_seen = 1'b0;
    int     expected = -1;
    longint nearest = LATENCY_MAX + 1;
    longint t, latency;
    int     c, count;

    check(active, $sformatf("result of tap %0d while not active", result_tap));
    check(result_tap == 7'(next_tap), $sformatf("result of tap %0d, expected tap %0d", result_tap, next_tap));
    check(result_tap == 7'(tap), $sformatf("result of tap %0d with the delay at tap %0d", result_tap, tap));
    check(cycle - last_result >= SETTLE + 2,
          $sformatf("results %0d cycles apart", cycle - last_result));
    last_result = cycle;
    next_tap++;
    results++;

    foreach (comma_index[i]) begin
      c = comma_index[i];
      t = char_time[c];
      if (t < low) continue;
      if (t > high) break;
      if (!sure_seen && c + n < char_time.size()) begin
        latency = cycle - char_time[c + n];
        count   = error_sum[c + n + 1] - error_sum[c + 1];
        if (count > 16'hFFFF) count = 16'hFFFF;
        if (expected < 0) expected = count;
        if (latency >= 0 && latency < nearest && result_count == 16'(count)) begin
          matched = 1'b1;
          nearest = latency;
        end
      end
      if (t >= low_sure && t <= high_sure) sure_seen = 1'b1;
    end

    if (matched) begin
      if (nearest < latency_low)  latency_low  = int'(nearest);
      if (nearest > latency_high) latency_high = int'(nearest);
    end
    if (!sure_seen && result_count == 16'hFFFF &&
        cycle >= set_time + SETTLE + COMMA_WAIT - 8 &&
        cycle <= set_time + SETTLE + COMMA_WAIT + LATENCY_MAX + 8)
      matched = 1'b1;

    check(matched, $sformatf("tap %0d k %0d count %0d (0x%04h) %0d cycles after the tap was set, %s",
                             result_tap, k, result_count, result_count, cycle - set_time,
                             expected < 0 ? "expected 0xFFFF at the end of the comma wait" :
                             $sformatf("expected %0d from the first comma after the settling", expected)));
  endtask

  always @(posedge clk) begin
    cycle++;

    // a fall of request drops active and ends the results at the next edge
    if (!request_q) begin
      check(!active, "active a cycle after request fell");
      check(!result_valid, "result a cycle after request fell");
    end

    // delay controls, passed to the cell only while the scan holds the lane
    if (active) begin
      if (!delay_loadn && (loadn_q || !active_q)) tap_set(0);
      else if (delay_loadn && move_q && !delay_move) tap_set(tap < 127 ? tap + 1 : tap);
    end
    loadn_q  = delay_loadn;
    move_q   = delay_move;
    active_q = active;
    request_q = request;

    if (result_valid) check_result();

    // characters, sampled by the scan at the next edge
    char_valid <= 1'b0;
    char_error <= 1'b0;
    char_comma <= 1'b0;
    if (cycle == next_char) begin
      bit comma, error;
      if (FRAME) begin
        next_char = cycle + (short_gap ? 2 : 3);
        short_gap = !short_gap;
      end else begin
        next_char = cycle + 5;
      end

      since_comma++;
      if (cycle < comma_hold_until) comma = 1'b0;
      else if (comma_due)           comma = 1'b1;
      else                          comma = (since_comma >= spacing);
      if (comma) begin
        comma_due   = 1'b0;
        since_comma = 0;
        spacing     = (tap_mode[tap] == ALMOST_FULL) ? 32768
                                                     : spacing_low + draw(spacing_high - spacing_low + 1);
      end

      case (tap_mode[tap])
        ALL_ERRORS:  error = 1'b1;
        ALMOST_FULL: error = !comma;
        default:     error = in_window(tap) ? 1'b0 : (comma ? draw(2) == 0 : draw(4) == 0);
      endcase

      char_valid <= 1'b1;
      char_error <= error;
      char_comma <= comma;
      char_time.push_back(cycle + 1);
      if (comma) comma_index.push_back(char_time.size() - 1);
      error_sum.push_back(error_sum[$] + int'(error));
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic set_window(input int first0, input int last0, input int first1 = 1, input int last1 = 0);
    window_first[0] = first0; window_last[0] = last0;
    window_first[1] = first1; window_last[1] = last1;
    foreach (tap_mode[i]) tap_mode[i] = NORMAL;
  endtask

  task automatic start(input int dwell);
    longint asked;
    @(posedge clk);
    k       <= 5'(dwell);
    tap      = SCAN_TAPS / 2 + draw(SCAN_TAPS / 3);
    next_tap = 0;
    results  = 0;
    tap_events = 0;
    request <= 1'b1;
    asked = cycle;
    while (!active && cycle < asked + 4) @(posedge clk);
    check(active, "active within 3 cycles of the request");
  endtask

  task automatic stop();
    @(posedge clk);
    request <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_results(input int count, input longint limit);
    longint began = cycle;
    while (results < count && cycle < began + limit) @(posedge clk);
    check(results >= count, $sformatf("%0d results of %0d within %0d cycles", results, count, limit));
  endtask

  // a whole scan, then the hold after the last tap until request falls
  task automatic whole_scan(input int dwell, input string what);
    int earlier = errors, moves;
    start(dwell);
    wait_results(SCAN_TAPS, longint'(SCAN_TAPS) * (SETTLE + COMMA_WAIT + 8 * (1 << dwell) + 100));
    moves = tap_events;
    repeat (3 * (SETTLE + COMMA_WAIT)) begin
      @(posedge clk);
      check(active, "active held after the last tap");
    end
    check(results == SCAN_TAPS, $sformatf("%0d results after the last tap", results - SCAN_TAPS));
    check(tap_events == moves, "delay moved after the last tap");
    check(tap == SCAN_TAPS - 1, $sformatf("delay at tap %0d after the scan", tap));
    stop();
    $display("%s %s %s: %0d taps at k %0d, result %0d to %0d cycles after the last character",
             errors == earlier ? "PASS" : "FAIL", NAME, what, results, dwell, latency_low, latency_high);
  endtask

  // one or two taps at a long dwell, then an abort
  task automatic first_taps(input int dwell, input int taps, input string what);
    int earlier = errors;
    start(dwell);
    wait_results(taps, longint'(taps) * (SETTLE + COMMA_WAIT + 8 * (1 << dwell) + 100));
    stop();
    $display("%s %s %s", errors == earlier ? "PASS" : "FAIL", NAME, what);
  endtask

  initial begin
    errors = 0;
    finished = 1'b0;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // window with taps of no comma and late commas around the comma wait
    set_window(SCAN_TAPS / 3, SCAN_TAPS * 3 / 4);
    tap_mode[2] = NO_COMMA;
    tap_mode[SCAN_TAPS / 2] = NO_COMMA;
    tap_mode[SCAN_TAPS - 1] = NO_COMMA;
    tap_mode[5] = COMMA_INSIDE;
    tap_mode[SCAN_TAPS / 2 + 1] = COMMA_INSIDE;
    tap_mode[6] = COMMA_AFTER;
    tap_mode[SCAN_TAPS / 2 + 2] = COMMA_AFTER;
    whole_scan(4, "window, missing and late commas");

    set_window(0, SCAN_TAPS / 5, SCAN_TAPS * 4 / 5, SCAN_TAPS - 1);
    whole_scan(0, "split window");
    spacing_low = 3; spacing_high = 12;
    whole_scan(1, "split window, close commas");
    spacing_low = 20; spacing_high = 40;
    set_window(10, 30);
    whole_scan(7, "window");

    // the 16-bit count saturates and does not wrap
    set_window(1, 0);
    tap_mode[0] = ALL_ERRORS;
    tap_mode[1] = ALMOST_FULL;
    first_taps(16, 2, "k 16: 65536 errors read 0xFFFF, 65534 read 0xFFFE");
    first_taps(17, 1, "k 17: 131072 errors read 0xFFFF");
    set_window(0, 1);
    first_taps(20, 1, "k 20: clean tap");

    // request falls in the settling, the comma wait or the count
    begin
      int earlier = errors;
      set_window(SCAN_TAPS / 4, SCAN_TAPS / 2);
      for (int i = 0; i < 12; i++) begin
        int dwell = (i % 3 == 2) ? 9 : 4;
        tap_mode[3] = (i % 4 == 1) ? NO_COMMA : NORMAL;
        start(dwell);
        wait_results(1 + draw(3), 10 * (SETTLE + COMMA_WAIT + 8 * (1 << dwell)));
        repeat (draw(i % 4 == 1 ? COMMA_WAIT + SETTLE : 20 * (1 << dwell))) @(posedge clk);
        stop();
        repeat (SETTLE + COMMA_WAIT + 20) @(posedge clk);
        check(!active, "active after the request fell");
      end
      // a new request after an abort starts again at tap 0
      whole_scan(4, "after aborts");
      $display("%s %s request falling in mid-scan drops active at once", errors == earlier ? "PASS" : "FAIL", NAME);
    end

    finished = 1'b1;
  end

endmodule

module tb_link_scan;

  bit link_done, frame_done;
  int link_errors, frame_errors;

  scan_bench #(.NAME ("link"), .SCAN_TAPS (128), .COMMA_WAIT (1024), .FRAME (1'b0), .SEED (11))
    u_link (.finished (link_done), .errors (link_errors));

  scan_bench #(.NAME ("frame"), .SCAN_TAPS (96), .COMMA_WAIT (2048), .FRAME (1'b1), .SEED (23))
    u_frame (.finished (frame_done), .errors (frame_errors));

  initial begin
    wait (link_done && frame_done);
    if (link_errors + frame_errors == 0) $display("PASS tb_link_scan");
    else $display("FAIL tb_link_scan: %0d errors", link_errors + frame_errors);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL tb_link_scan: time-out");
    $finish;
  end

endmodule
