// ============================================================================
// ecp5_prims.sv : behavioral ECP5 clock and I/O cell models
// ============================================================================
// Simulation only. Port lists and parameter names follow the Yosys ECP5
// cell library, so the RTL instances bind to these models unchanged.

`timescale 1ps/1ps

// The cells keep every port and parameter of the library, many of them unused
// here, and are written as procedural models.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

// ============================================================================
// EHXPLLL
// ============================================================================
// The outputs are generated from a virtual VCO in 1/8 VCO periods, re-anchored
// on every CLKI_DIV-th rising edge of CLKI, so they keep their phase to the
// reference without rounding drift. When the reference stops the outputs run
// on at the last frequency and LOCK is released. ENCLKOx, STDBY and dynamic
// phase shifting are not modelled.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // --------------------------------------------------------------------------
  // Divider and phase arithmetic
  // --------------------------------------------------------------------------
  // string parameters compare as bit vectors of their own lengths
  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam int FEEDBACK_PHASE =
      (FEEDBK_PATH == "CLKOS")  ? 8 * CLKOS_CPHASE  + CLKOS_FPHASE  :
      (FEEDBK_PATH == "CLKOS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
      (FEEDBK_PATH == "CLKOS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                  8 * CLKOP_CPHASE  + CLKOP_FPHASE;
  /* verilator lint_on WIDTHEXPAND */

  // ticks are 1/8 of a VCO period, a frame is CLKI_DIV reference periods
  localparam longint FRAME_TICKS = 8 * CLKFB_DIV * FEEDBACK_DIV;
  localparam int LOCK_FRAMES = 16;

  localparam int OUTPUTS = 4;

  function automatic int output_div(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int output_phase(input int index);
    case (index)
      0:       return 8 * CLKOP_CPHASE  + CLKOP_FPHASE  - FEEDBACK_PHASE;
      1:       return 8 * CLKOS_CPHASE  + CLKOS_FPHASE  - FEEDBACK_PHASE;
      2:       return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE - FEEDBACK_PHASE;
      default: return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE - FEEDBACK_PHASE;
    endcase
  endfunction

  function automatic bit output_enabled(input int index);
    case (index)
      0:       return CLKOP_ENABLE  == "ENABLED";
      1:       return CLKOS_ENABLE  == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reference tracking
  // --------------------------------------------------------------------------
  realtime   frame_start;
  realtime   frame_period;
  realtime   tick;
  realtime   last_reference;
  longint    frame_tick;
  int        reference_edges;
  int        stable_frames;
  bit        have_frame;
  bit        running;
  bit        locked;

  initial begin
    frame_start     = 0.0;
    frame_period    = 0.0;
    tick            = 0.0;
    last_reference  = 0.0;
    frame_tick      = 0;
    reference_edges = 0;
    stable_frames   = 0;
    have_frame      = 1'b0;
    running         = 1'b0;
    locked          = 1'b0;
  end

  function automatic longint current_tick();
    return frame_tick + longint'($floor(($realtime - frame_start) / tick));
  endfunction

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      reference_edges = 0;
      stable_frames   = 0;
      have_frame      = 1'b0;
      running         = 1'b0;
      locked          = 1'b0;
    end else begin
      last_reference = $realtime;
      if (reference_edges == 0) begin
        if (!have_frame) begin
          have_frame = 1'b1;
        end else if (!running) begin
          frame_period = $realtime - frame_start;
          tick         = frame_period / FRAME_TICKS;
          frame_tick   = 0;
          running      = 1'b1;
        end else if ($realtime - frame_start > 0.99 * frame_period &&
                     $realtime - frame_start < 1.01 * frame_period) begin
          frame_period = $realtime - frame_start;
          tick         = frame_period / FRAME_TICKS;
          frame_tick   = frame_tick + FRAME_TICKS;
          if (stable_frames < LOCK_FRAMES) stable_frames = stable_frames + 1;
          else                             locked = 1'b1;
        end else begin
          // reference came back or jumped, keep the VCO and acquire again
          frame_period  = $realtime - frame_start;
          frame_tick    = current_tick();
          stable_frames = 0;
          locked        = 1'b0;
        end
        frame_start = $realtime;
      end
      reference_edges = (reference_edges + 1) % CLKI_DIV;
    end
  end

  // loss of reference
  always begin
    if (!locked) @(posedge locked);
    #(2.5 * frame_period);
    if ($realtime - last_reference > 2.5 * frame_period / CLKI_DIV) begin
      locked        = 1'b0;
      stable_frames = 0;
      reference_edges = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Output dividers
  // --------------------------------------------------------------------------
  wire [OUTPUTS-1:0] out_level;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    localparam longint HALF   = 4 * output_div(o);
    localparam longint PERIOD = 2 * HALF;
    localparam longint PHASE  = ((longint'(output_phase(o)) % PERIOD) + PERIOD) % PERIOD;
    logic level;

    assign out_level[o] = level;

    if (output_enabled(o)) begin : g_enabled
      longint  next_tick;
      realtime due;

      initial level = 1'b0;

      always begin
        if (!running) begin
          level = 1'b0;
          @(posedge running);
          // start on the next rising position of this output
          next_tick = current_tick();
          next_tick = next_tick - (((next_tick - PHASE) % PERIOD) + PERIOD) % PERIOD + PERIOD;
        end
        due = frame_start + real'(next_tick - frame_tick) * tick;
        if (due > $realtime) #(due - $realtime);
        if (running) begin
          level = ((((next_tick - PHASE) % PERIOD) + PERIOD) % PERIOD) < HALF;
          next_tick = next_tick + HALF;
        end
      end
    end else begin : g_disabled
      assign level = 1'b0;
    end
  end

  assign CLKOP    = out_level[0];
  assign CLKOS    = out_level[1];
  assign CLKOS2   = out_level[2];
  assign CLKOS3   = out_level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// ============================================================================
// DCCA
// ============================================================================
// The enable is taken as static, which is how the design uses it.
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// ============================================================================
// ECLKSYNCB
// ============================================================================
// STOP is taken while ECLKI is low, so the output never gets a short pulse.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule

// ============================================================================
// CLKDIVF
// ============================================================================
// Only DIV "2.0" is modelled. RST holds CDIVX low, and the first CLKI rising
// edge after the release takes it high, so the divider always restarts in
// the same phase. A rising edge of ALIGNWD holds the divider for one CLKI
// cycle, which moves CDIVX by one edge clock period.
//
// RST must be released while the edge clock is stopped, so that the divider
// and the IDDRX2F gearing leave reset on the same edge clock edge. A release
// within four edge clock periods of a CLKI edge is reported as an error.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg      align_seen = 1'b0;
  reg      reset_seen = 1'b0;
  realtime last_edge  = -1.0;
  realtime interval   = 0.0;
  realtime period     = 0.0;
  int      release_errors = 0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) CDIVX <= ~CDIVX;
    end
  end

  // edge clock period, the shorter of the last two intervals, so that a gap
  // in the clock is not taken for its period
  always @(posedge CLKI) begin
    if (last_edge >= 0.0) begin
      period   = (interval > 0.0 && interval < $realtime - last_edge) ? interval
                                                                       : $realtime - last_edge;
      interval = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // release order, from the level set before any change of RST
  initial #1 reset_seen = RST;

  always @(RST) begin
    if (reset_seen === 1'b1 && RST === 1'b0 && period > 0.0 &&
        $realtime - last_edge < 4.0 * period) begin
      release_errors++;
      $error("CLKDIVF %m: RST released while the edge clock runs");
    end
    reset_seen = RST;
  end

endmodule

// ============================================================================
// DELAYF
// ============================================================================
// 128 taps of 25 ps. LOADN low loads DEL_VALUE. Each falling edge of MOVE
// steps one tap, up when DIRECTION is 0 and down when it is 1, and stops at
// either end. CFLAG is high while the tap sits at the end of the range in
// the selected direction.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  localparam realtime TAP_DELAY = 25.0;
  localparam int      TAP_MAX   = 127;

  int tap = DEL_VALUE;
  reg delayed;

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN)                        tap <= DEL_VALUE;
    else if (DIRECTION && tap > 0)     tap <= tap - 1;
    else if (!DIRECTION && tap < TAP_MAX) tap <= tap + 1;
  end

  // --------------------------------------------------------------------------
  // Sampling window of a case
  // --------------------------------------------------------------------------
  // A case may give the cell of one lane one or two ranges of good taps in
  // delay_windows.txt of its run folder, one line per cell: the end of the
  // instance path, the unit interval in ps and the two ranges (-1 -1 for
  // none). Outside the ranges every bit is replaced by a random bit, so the
  // receiver sees noise there. A cell without a line passes every tap as
  // before and draws no random number.
  logic    windowed = 1'b0;
  int      window_first [2] = '{-1, -1};
  int      window_last  [2] = '{-1, -1};
  realtime unit_interval = 0.0;

  function automatic logic outside_window();
    return windowed && !((tap >= window_first[0] && tap <= window_last[0]) ||
                         (tap >= window_first[1] && tap <= window_last[1]));
  endfunction

  function automatic logic passed_bit(input logic value);
    return outside_window() ? 1'($urandom_range(1, 0)) : value;
  endfunction

  initial begin : window_lookup
    string case_dir;
    string path;
    string name;
    int    fd;
    int    interval;
    int    bounds [4];
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      fd = $fopen({case_dir, "/delay_windows.txt"}, "r");
      path = $sformatf("%m");
      while (fd != 0 && $fscanf(fd, "%s %d %d %d %d %d", name, interval, bounds[0], bounds[1],
                                bounds[2], bounds[3]) == 6) begin
        name = {name, ".window_lookup"};
        if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
          windowed        = 1'b1;
          unit_interval   = interval;
          window_first[0] = bounds[0];
          window_last[0]  = bounds[1];
          window_first[1] = bounds[2];
          window_last[1]  = bounds[3];
          $display("%0t NOTE delay window %s taps %0d to %0d and %0d to %0d", $time,
                   name.substr(0, name.len() - 15),
                   bounds[0], bounds[1], bounds[2], bounds[3]);
        end
      end
      if (fd != 0) $fclose(fd);
    end
  end

  // Transport delay. Verilator evaluates the right-hand side of an
  // intra-assignment delay when the delay ends, so it gets a forked process.
`ifdef VERILATOR
  task automatic launch(input logic value, input realtime delay);
    fork
      begin
        #(delay) delayed = value;
      end
    join_none
  endtask

  always @(A) launch(passed_bit(A), tap * TAP_DELAY);
`else
  always @(A) delayed <= #(tap * TAP_DELAY) passed_bit(A);
`endif

  // noise at the bit rate also while the input holds its level
  initial begin
    #2;
    while (windowed) begin
      #(unit_interval);
`ifdef VERILATOR
      if (outside_window()) launch(passed_bit(1'b0), tap * TAP_DELAY);
`else
      if (outside_window()) delayed <= #(tap * TAP_DELAY) passed_bit(1'b0);
`endif
    end
  end

  assign Z     = delayed;
  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAP_MAX);

endmodule

// ============================================================================
// IDDRX1F
// ============================================================================
// Q0 is the bit sampled at a rising edge of SCLK and Q1 the bit at the
// falling edge after it. Both appear at the next rising edge. A data edge
// closer than SETUP before or HOLD after a sampling edge gives a random bit,
// which is what the delay training of the receivers has to find and avoid.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  localparam realtime SETUP = 150.0;
  localparam realtime HOLD  = 150.0;

  realtime last_change = -1.0e9;
  reg      rise_bit = 1'b0;
  reg      fall_bit = 1'b0;

  // edge events, so Verilator does not take the block for logic
  always @(posedge D or negedge D) last_change = $realtime;

  function automatic logic sample_bit(input realtime at);
    if (last_change > at - SETUP) return 1'($urandom_range(1, 0));
    return D;
  endfunction

  always @(posedge SCLK) begin : rise_sample
    realtime at;
    at = $realtime;
    #(HOLD);
    rise_bit = sample_bit(at);
  end

  always @(negedge SCLK) begin : fall_sample
    realtime at;
    at = $realtime;
    #(HOLD);
    fall_bit = sample_bit(at);
  end

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
  end

endmodule

// ============================================================================
// IDDRX2F
// ============================================================================
// D is sampled on both edges of ECLK. At each rising edge of SCLK the four
// bits of the last two ECLK periods appear, Q0 the earliest. A rising edge of
// ALIGNWD moves the word boundary one bit later. The sampling window is the
// same as in IDDRX1F.
//
// The gearing hands a word to the SCLK side on every other ECLK rising edge,
// counted from its reset release. That edge must be the one that raises SCLK,
// which holds when the cell and CLKDIVF leave reset while the edge clock is
// stopped and both start on its first edge. A release while ECLK runs may
// miss the next edge, depending on the release time, and a gearing a whole
// ECLK period out of step hands its word over as SCLK samples it: each output
// bit then comes at random from that word or the one before. aligned shows
// the state at the last SCLK rising edge.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  localparam realtime SETUP = 150.0;
  localparam realtime HOLD  = 150.0;

  realtime  last_change = -1.0e9;
  reg [8:0] history = 9'b0;      // newest bit in bit 0
  reg [1:0] slip = 2'd0;
  reg       align_seen = 1'b0;

  // edge events, so Verilator does not take the block for logic
  always @(posedge D or negedge D) last_change = $realtime;

  function automatic logic sample_bit(input realtime at);
    if (last_change > at - SETUP) return 1'($urandom_range(1, 0));
    return D;
  endfunction

  always @(ECLK) begin : edge_sample
    realtime at;
    if (ECLK === 1'b0 || ECLK === 1'b1) begin
      at = $realtime;
      #(HOLD);
      history = {history[7:0], sample_bit(at)};
    end
  end

  // --------------------------------------------------------------------------
  // Gearing phase
  // --------------------------------------------------------------------------
  reg      gear_phase = 1'b0;
  reg      skip_edge  = 1'b0;
  reg      reset_seen = 1'b0;
  reg      in_reset   = 1'b0;
  reg      aligned    = 1'b1;
  realtime last_edge  = -1.0;
  realtime interval   = 0.0;
  realtime period     = 0.0;

  // a release time picks whether the next edge is missed
  function automatic logic missed_edge(input realtime at);
    longint unsigned picoseconds;
    picoseconds = longint'(at);
    return ^(picoseconds ^ (picoseconds >> 7));
  endfunction

  initial #1 begin
    in_reset   = (RST === 1'b1);
    reset_seen = RST;
  end

  always @(RST) begin
    in_reset = (RST === 1'b1);
    if (in_reset) begin
      gear_phase = 1'b0;
      skip_edge  = 1'b0;
    end else if (reset_seen === 1'b1 && RST === 1'b0 && period > 0.0 &&
                 $realtime - last_edge < 4.0 * period) begin
      skip_edge = missed_edge($realtime);
    end
    reset_seen = RST;
  end

  always @(posedge ECLK) begin
    if (last_edge >= 0.0) begin
      period   = (interval > 0.0 && interval < $realtime - last_edge) ? interval
                                                                       : $realtime - last_edge;
      interval = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (!in_reset) begin
      if (skip_edge) skip_edge = 1'b0;
      else           gear_phase = ~gear_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    Q2 = 1'b0;
    Q3 = 1'b0;
  end

  function automatic logic handed_bit(input int index);
    if (aligned || $urandom_range(1, 0) == 0) return history[index];
    return history[index + 2];
  endfunction

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0;
      slip             <= 2'd0;
      align_seen       <= 1'b0;
    end else begin
      aligned     = gear_phase;
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) slip <= slip + 2'd1;
      Q0 <= handed_bit(int'(slip) + 3);
      Q1 <= handed_bit(int'(slip) + 2);
      Q2 <= handed_bit(int'(slip) + 1);
      Q3 <= handed_bit(int'(slip));
    end
  end

endmodule

// ============================================================================
// ODDRX1F
// ============================================================================
// D0 is driven while SCLK is high and D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
