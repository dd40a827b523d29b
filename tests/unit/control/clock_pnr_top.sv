// ============================================================================
// clock_pnr_top.sv : clock_reset on the real clock pins
// ============================================================================

module clock_pnr_top (
  input  logic       machine_clk,
  input  logic       osc_clk,
  input  logic       request,
  output logic [5:0] probe
);

  logic clk_core, rst_core, bx_ref, clk_sys, clk_sys90, rst_sys;
  logic [1:0] pll_locked;
  logic machine_running, request_sys, core_bx, sys90_toggle;

  clock_reset u_clock_reset (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (request_sys),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .bx_ref             (bx_ref),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .pll_locked         (pll_locked),
    .machine_running    (machine_running)
  );

  // one register per domain, so every clock has a timed path
  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) request_sys <= 1'b0;
    else         request_sys <= request;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) core_bx <= 1'b0;
    else          core_bx <= bx_ref;
  end

  always_ff @(posedge clk_sys90 or posedge rst_sys) begin
    if (rst_sys) sys90_toggle <= 1'b0;
    else         sys90_toggle <= ~sys90_toggle;
  end

  assign probe = {sys90_toggle, core_bx, machine_running, pll_locked, rst_core};

endmodule
