// ============================================================================
// tb_clock_reset.sv : clocking and reset unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_clock_reset;

  localparam int MACHINE_HALF = 12500;
  localparam int OSC_HALF     = 4000;

  // +plant=hold builds the reset hold far too short and must fail
  string plant;

  logic machine_clk = 1'b0, osc_clk = 1'b0;
  logic machine_stop = 1'b0, osc_stop = 1'b0;
  logic core_reset_request = 1'b0;
  logic clk_core, bx_ref, clk_sys, clk_sys90;
  logic rst_core_good, rst_sys_good, rst_core_short, rst_sys_short;
  logic rst_core, rst_sys;
  logic [1:0] pll_locked;
  logic machine_running;
  logic unused_core, unused_ref, unused_sys, unused_sys90, unused_running;
  logic [1:0] unused_locked;

  always begin
    #MACHINE_HALF;
    if (!machine_stop) machine_clk = ~machine_clk;
  end

  always begin
    #OSC_HALF;
    if (!osc_stop) osc_clk = ~osc_clk;
  end

  clock_reset dut (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (core_reset_request),
    .clk_core           (clk_core),
    .rst_core           (rst_core_good),
    .bx_ref             (bx_ref),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys_good),
    .pll_locked         (pll_locked),
    .machine_running    (machine_running)
  );

  clock_reset #(.CORE_HOLD_CYCLES(60)) dut_short (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (core_reset_request),
    .clk_core           (unused_core),
    .rst_core           (rst_core_short),
    .bx_ref             (unused_ref),
    .clk_sys            (unused_sys),
    .clk_sys90          (unused_sys90),
    .rst_sys            (rst_sys_short),
    .pll_locked         (unused_locked),
    .machine_running    (unused_running)
  );

  assign rst_core = (plant == "hold") ? rst_core_short : rst_core_good;
  assign rst_sys  = (plant == "hold") ? rst_sys_short  : rst_sys_good;

  int checks = 0, errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s (at %0t ps)", what, $time);
    end
  endtask

  // ==========================================================================
  // Edge monitors
  // ==========================================================================
  realtime machine_edge, core_edge, sys_edge;
  realtime bx_ref_edge, bx_ref_offset;
  int      bx_ref_edges = 0, bx_ref_misplaced = 0;

  always @(posedge machine_clk) machine_edge = $realtime;
  always @(posedge clk_core)    core_edge    = $realtime;
  always @(posedge clk_sys)     sys_edge     = $realtime;

  realtime core_lock_time;
  always @(posedge pll_locked[0]) core_lock_time = $realtime;

  // bx_ref must change once per BX, right after a machine clock edge
  always @(bx_ref) begin
    if (pll_locked[0] && !machine_stop) begin
      bx_ref_offset = $realtime - machine_edge;
      if (bx_ref_offset > 1000.0 || $realtime - bx_ref_edge > 25500.0 ||
          $realtime - bx_ref_edge < 24500.0)
        bx_ref_misplaced++;
      bx_ref_edges++;
    end
    bx_ref_edge = $realtime;
  end

  task automatic measure_reset(input string what, output realtime held);
    realtime start;
    wait (rst_core === 1'b1);
    start = $realtime;
    wait (rst_core === 1'b0);
    held = $realtime - start;
    $display("%s: core reset held %0.2f us", what, held / 1.0e6);
  endtask

  initial begin
    realtime held, start, period;
    int edges;

    if (!$value$plusargs("plant=%s", plant)) plant = "";

    // ========================================================================
    // Power up
    // ========================================================================
    wait (pll_locked == 2'b11);
    start = $realtime;
    wait (rst_sys === 1'b0);
    check($realtime - start < 100000.0, "system reset released after lock");
    wait (rst_core === 1'b0);
    held = $realtime - start;
    check(held > 5.0e6 && held < 8.0e6,
          $sformatf("core reset held %0.2f us after lock", held / 1.0e6));
    check(machine_running, "machine clock running");

    // ========================================================================
    // Clock frequencies and phases
    // ========================================================================
    @(posedge clk_core);
    start = $realtime;
    repeat (120) @(posedge clk_core);
    period = ($realtime - start) / 120.0;
    check(period > 8330.0 && period < 8337.0, $sformatf("core period %0.1f ps", period));
    @(posedge clk_sys);
    start = $realtime;
    repeat (125) @(posedge clk_sys);
    period = ($realtime - start) / 125.0;
    check(period > 7995.0 && period < 8005.0, $sformatf("system period %0.1f ps", period));
    @(posedge clk_sys);
    @(posedge clk_sys90);
    check($realtime - sys_edge > 1900.0 && $realtime - sys_edge < 2100.0,
          $sformatf("clk_sys90 lags clk_sys by %0.0f ps", $realtime - sys_edge));
    @(posedge machine_clk);
    #1;
    check(core_edge == machine_edge, "core edge on the machine clock edge");

    bx_ref_edges = 0;
    bx_ref_misplaced = 0;
    #10us;
    check(bx_ref_edges == 400 && bx_ref_misplaced == 0,
          $sformatf("bx_ref %0d edges in 10 us, %0d misplaced", bx_ref_edges, bx_ref_misplaced));

    // ========================================================================
    // Register request
    // ========================================================================
    @(posedge clk_sys);
    #100;
    core_reset_request = 1'b1;
    @(posedge clk_sys);
    #100;
    core_reset_request = 1'b0;
    start = $realtime;
    #200000;
    check(rst_core === 1'b1, "core reset within 200 ns of the request");
    check(rst_sys === 1'b0, "system reset untouched by a core reset request");
    wait (rst_core === 1'b0);
    held = $realtime - start;
    check(held > 5.0e6, $sformatf("core reset held %0.2f us after the request", held / 1.0e6));
    @(posedge clk_core);
    #100;
    check(rst_core === 1'b0, "core reset released on a core edge");

    // ========================================================================
    // Machine clock stop
    // ========================================================================
    #2us;
    machine_stop = 1'b1;
    start = $realtime;
    #1us;
    check(!machine_running, "machine clock stop seen within 1 us");
    check(rst_core === 1'b1, "core reset while the machine clock is stopped");
    check(rst_sys === 1'b0, "system reset untouched by a machine clock stop");
    #5us;
    machine_stop = 1'b0;
    #2us;
    check(machine_running, "machine clock running again");
    wait (pll_locked[0] === 1'b1);
    wait (rst_core === 1'b0);
    held = $realtime - core_lock_time;
    check(held > 5.0e6, $sformatf("core reset held %0.2f us after relock", held / 1.0e6));
    bx_ref_edges = 0;
    bx_ref_misplaced = 0;
    #5us;
    check(bx_ref_edges == 200 && bx_ref_misplaced == 0, "bx_ref in place after relock");

    // ========================================================================
    // Oscillator stop
    // ========================================================================
    osc_stop = 1'b1;
    #3us;
    check(rst_sys === 1'b1, "system reset while the oscillator is stopped");
    check(rst_core === 1'b0, "core keeps running without the system clock");
    osc_stop = 1'b0;
    wait (rst_sys === 1'b0);
    edges = 0;
    repeat (200) begin
      @(posedge clk_core);
      if (rst_core !== 1'b0) edges++;
    end
    check(edges == 0, "no core reset when the system clock returns");

    if (errors == 0) $display("PASS tb_clock_reset: %0d checks", checks);
    else             $display("FAIL tb_clock_reset: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL tb_clock_reset: timeout");
    $finish;
  end

endmodule
