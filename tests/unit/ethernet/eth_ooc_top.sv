// ============================================================================
// eth_ooc_top.sv : eth_system with a stub core register file
// ============================================================================

module eth_ooc_top
  import srp_pkg::*;
(
  input  logic            clk_sys,
  input  logic            clk_sys90,
  input  logic            rst_sys,
  input  logic [1:0]      rgmii_rxc,
  input  logic [1:0][3:0] rgmii_rxd,
  input  logic [1:0]      rgmii_rx_ctl,
  output logic [1:0]      rgmii_txc,
  output logic [1:0][3:0] rgmii_txd,
  output logic [1:0]      rgmii_tx_ctl,
  output logic [1:0]      phy_mdc,
  output logic [1:0]      phy_mdio_line,
  output logic [1:0]      phy_reset_n,
  input  logic            daq_packet_ready,
  output logic            daq_read,
  input  logic [15:0]     daq_data,
  input  logic            daq_last,
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            core_clearing,
  output logic            core_reset_request,
  input  logic [6:0]      clock_status
);

  // The MDIO line stays inside, where the tristate driver becomes logic,
  // because an out-of-context block has no pad to put it in.
  wire  [1:0]  phy_mdio;
  logic        creg_req, creg_we, creg_ack;

  assign phy_mdio_line = phy_mdio;
  logic [15:0] creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic [7:0]  creg_status;

  eth_system u_eth_system (
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .phy_mdc            (phy_mdc),
    .phy_mdio           (phy_mdio),
    .phy_reset_n        (phy_reset_n),
    .daq_packet_ready   (daq_packet_ready),
    .daq_read           (daq_read),
    .daq_data           (daq_data),
    .daq_last           (daq_last),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .creg_req           (creg_req),
    .creg_we            (creg_we),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_ack           (creg_ack),
    .creg_status        (creg_status),
    .creg_rdata         (creg_rdata),
    .core_clearing      (core_clearing),
    .core_reset_request (core_reset_request),
    .clock_status       (clock_status)
  );

  // ==========================================================================
  // Stub core register file
  // ==========================================================================
  // 64 registers in distributed RAM, answered in the cycle after the request.
  logic [31:0] stub_ram [64];

  always_ff @(posedge clk_core) begin
    if (creg_req && creg_we) stub_ram[creg_addr[5:0]] <= creg_wdata;
    creg_rdata <= creg_we ? creg_wdata : stub_ram[creg_addr[5:0]];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      creg_ack    <= 1'b0;
      creg_status <= '0;
    end else begin
      creg_ack    <= creg_req;
      creg_status <= creg_addr < CORE_BASE + 16'd64 ? STATUS_OK : STATUS_BAD_ADDRESS;
    end
  end

endmodule
