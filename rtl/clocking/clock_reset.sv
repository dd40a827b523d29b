// ============================================================================
// clock_reset.sv : core and system PLLs, domain resets
// ============================================================================

module clock_reset #(
  parameter int CORE_HOLD_CYCLES = 720,    // 6 us of clk_core after release
  parameter int STOP_CYCLES      = 64,     // clk_sys cycles without an edge
  parameter int REQUEST_CYCLES   = 16      // clk_sys cycles per reset request
) (
  input  logic       machine_clk,
  input  logic       osc_clk,
  input  logic       core_reset_request,
  output logic       clk_core,
  output logic       rst_core,
  output logic       bx_ref,
  output logic       clk_sys,
  output logic       clk_sys90,
  output logic       rst_sys,
  output logic [1:0] pll_locked,
  output logic       machine_running
);

  // unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // ==========================================================================
  // Core PLL
  // ==========================================================================
  // 40 MHz reference, VCO 600 MHz, CLKOP 120 MHz fed back, CLKOS 40 MHz at
  // the same phase, PFD 40 MHz
  logic core_locked, clk_40;

  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "120" *)
  (* FREQUENCY_PIN_CLKOS = "40" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (3),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (15),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_core_pll (
    .CLKI         (machine_clk),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (clk_40),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ==========================================================================
  // System PLL
  // ==========================================================================
  // 125 MHz reference, VCO 625 MHz, CLKOP 125 MHz fed back, CLKOS 125 MHz
  // 1.25 VCO periods later (90 degrees)
  logic sys_locked;

  (* FREQUENCY_PIN_CLKI = "125" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (2),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_sys_pll (
    .CLKI         (osc_clk),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_sys90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sys_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_locked = {sys_locked, core_locked};

  // ==========================================================================
  // System reset
  // ==========================================================================
  // Each domain reset reaches thousands of flip-flops across the die, so it
  // runs on a global network whose delay stays within one clock period.
  logic sys_reset_local;

  reset_sync u_sys_reset (
    .clk     (clk_sys),
    .rst_in  (!sys_locked),
    .rst_out (sys_reset_local)
  );

  DCCA u_sys_reset_buffer (
    .CLKI (sys_reset_local),
    .CE   (1'b1),
    .CLKO (rst_sys)
  );

  // ==========================================================================
  // Machine clock watchdog
  // ==========================================================================
  // A PLL that loses its reference may keep its lock output and its clocks
  // for a while, so the machine clock itself is watched. It is sampled as
  // data at 125 MHz, which puts at least one sample in every 12.5 ns half
  // period.
  logic machine_sys, machine_seen;
  logic [$clog2(STOP_CYCLES+1)-1:0] quiet_cycles;

  cdc_sync u_machine_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (machine_clk),
    .q   (machine_sys)
  );

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      machine_seen    <= 1'b0;
      quiet_cycles    <= '0;
      machine_running <= 1'b0;
    end else begin
      machine_seen <= machine_sys;
      if (machine_sys != machine_seen)
        quiet_cycles <= '0;
      else if (quiet_cycles != $bits(quiet_cycles)'(STOP_CYCLES))
        quiet_cycles <= quiet_cycles + 1'b1;
      machine_running <= quiet_cycles != $bits(quiet_cycles)'(STOP_CYCLES);
    end
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Asserted at once by PLL unlock or a register request, and within 0.6 us
  // of a machine clock stop, then released in clk_core after
  // CORE_HOLD_CYCLES. The request is stretched in clk_sys so the
  // asynchronous set never sees a runt pulse. With clk_sys down the request
  // and the watchdog are idle, and the PLL lock alone resets the core.
  logic [$clog2(REQUEST_CYCLES+1)-1:0] request_cycles;
  logic sys_reset_core, core_reset_in, core_reset_sync;
  logic [$clog2(CORE_HOLD_CYCLES+1)-1:0] hold_cycles;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      request_cycles <= '0;
      sys_reset_core <= 1'b0;
    end else begin
      if (core_reset_request)
        request_cycles <= $bits(request_cycles)'(REQUEST_CYCLES);
      else if (request_cycles != '0)
        request_cycles <= request_cycles - 1'b1;
      sys_reset_core <= core_reset_request || request_cycles != '0 ||
                        quiet_cycles == $bits(quiet_cycles)'(STOP_CYCLES);
    end
  end

  assign core_reset_in = !core_locked || sys_reset_core;

  logic core_reset_local;

  DCCA u_core_reset_buffer (
    .CLKI (core_reset_local),
    .CE   (1'b1),
    .CLKO (rst_core)
  );

  reset_sync u_core_reset (
    .clk     (clk_core),
    .rst_in  (core_reset_in),
    .rst_out (core_reset_sync)
  );

  always_ff @(posedge clk_core or posedge core_reset_sync) begin
    if (core_reset_sync) begin
      hold_cycles      <= '0;
      core_reset_local <= 1'b1;
    end else begin
      if (hold_cycles != $bits(hold_cycles)'(CORE_HOLD_CYCLES))
        hold_cycles <= hold_cycles + 1'b1;
      core_reset_local <= hold_cycles != $bits(hold_cycles)'(CORE_HOLD_CYCLES);
    end
  end

  // ==========================================================================
  // BX reference
  // ==========================================================================
  // Toggles on every 40 MHz edge. It is reset only by the PLL lock, so a core
  // reset never moves it.
  logic rst_40;

  reset_sync u_40_reset (
    .clk     (clk_40),
    .rst_in  (!core_locked),
    .rst_out (rst_40)
  );

  always_ff @(posedge clk_40 or posedge rst_40) begin
    if (rst_40) bx_ref <= 1'b0;
    else        bx_ref <= ~bx_ref;
  end

endmodule
