// ============================================================================
// eth_rgmii_tx.sv : RGMII transmit outputs and forwarded clock
// ============================================================================

module eth_rgmii_tx (
  input  logic       clk_sys,
  input  logic       clk_sys90,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  input  logic       tx_error,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // ==========================================================================
  // Data and control
  // ==========================================================================
  // Low nibble and TX_EN in the first half of the cycle, high nibble and
  // TX_EN xor TX_ER in the second.
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F u_oddr (
      .SCLK (clk_sys),
      .RST  (1'b0),
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F u_oddr_ctl (
    .SCLK (clk_sys),
    .RST  (1'b0),
    .D0   (tx_enable),
    .D1   (tx_enable ^ tx_error),
    .Q    (rgmii_tx_ctl)
  );

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  // The clock comes from the 90 degree copy of clk_sys, so its edges sit
  // 2 ns into each 4 ns data half-cycle. The PHY must have its own transmit
  // delay disabled (assumed).
  ODDRX1F u_oddr_clock (
    .SCLK (clk_sys90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
