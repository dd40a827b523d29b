// ============================================================================
// eth_system.sv : Ethernet ports, control protocol and register bridge
// ============================================================================

module eth_system
  import srp_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 2_000_000
) (
  input  logic            clk_sys,
  input  logic            clk_sys90,
  input  logic            rst_sys,

  // RGMII, port 0 DAQ and port 1 control
  input  logic [1:0]      rgmii_rxc,
  input  logic [1:0][3:0] rgmii_rxd,
  input  logic [1:0]      rgmii_rx_ctl,
  output logic [1:0]      rgmii_txc,
  output logic [1:0][3:0] rgmii_txd,
  output logic [1:0]      rgmii_tx_ctl,
  output logic [1:0]      phy_mdc,
  inout  wire  [1:0]      phy_mdio,
  output logic [1:0]      phy_reset_n,

  // DAQ buffer, system side
  input  logic            daq_packet_ready,
  output logic            daq_read,
  input  logic [15:0]     daq_data,
  input  logic            daq_last,

  // core register file
  input  logic            clk_core,
  input  logic            rst_core,
  output logic            creg_req,
  output logic            creg_we,
  output logic [15:0]     creg_addr,
  output logic [31:0]     creg_wdata,
  input  logic            creg_ack,
  input  logic [7:0]      creg_status,
  input  logic [31:0]     creg_rdata,
  input  logic            core_clearing,

  output logic            core_reset_request,
  input  logic [6:0]      clock_status
);

  // ==========================================================================
  // System counters
  // ==========================================================================
  // Index  Counter
  //   0    port 0 frames received with a good FCS
  //   1    port 0 frames dropped at receive (FCS, RX_ER, short, FIFO full)
  //   2    port 1 frames received with a good FCS
  //   3    port 1 frames dropped at receive
  //   4    port 0 frames sent
  //   5    port 1 frames sent
  //   6    PAUSE frames received on port 0
  //   7    ARP replies sent, both ports
  //   8    control requests answered
  //   9    control requests dropped or cut short
  //  10    commands answered with a status other than OK
  //  11    DAQ packets sent
  //  12    DAQ packets discarded
  //  13    port 0 receive clock stops
  //  14    port 1 receive clock stops
  //  15    register bridge timeouts
  logic [15:0] count_pulse;

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [47:0] daq_mac, ctrl_mac, dest_mac;
  logic [31:0] daq_ip, ctrl_ip, dest_ip;
  logic [15:0] dest_port;
  logic        daq_enable;
  logic [1:0][47:0] own_mac;
  logic [1:0][31:0] own_ip;

  assign own_mac = {ctrl_mac, daq_mac};
  assign own_ip  = {ctrl_ip, daq_ip};

  // ==========================================================================
  // Receive paths and parsers
  // ==========================================================================
  logic [1:0]       fifo_read, fifo_empty, receive_running;
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0]       receive_hold;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0][8:0]  fifo_data;
  logic [1:0]       frame_pulse, drop_pulse, stop_pulse;
  logic [1:0]       arp_request, arp_busy, arp_sent;
  logic [1:0][47:0] arp_mac;
  logic [1:0][31:0] arp_ip;
  logic             pause_load;
  logic [15:0]      pause_quanta;

  logic        control_start, control_ready, control_done;
  logic        payload_valid, payload_end, payload_take;
  logic [7:0]  payload_byte;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port, udp_length;

  for (genvar p = 0; p < 2; p++) begin : g_receive
    eth_rx_path u_rx_path (
      .clk_sys       (clk_sys),
      .rst_sys       (rst_sys),
      .rgmii_rxc     (rgmii_rxc[p]),
      .rgmii_rxd     (rgmii_rxd[p]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[p]),
      .fifo_read     (fifo_read[p]),
      .fifo_data     (fifo_data[p]),
      .fifo_empty    (fifo_empty[p]),
      .clock_running (receive_running[p]),
      .receive_hold  (receive_hold[p]),
      .drop_pulse    (drop_pulse[p]),
      .stop_pulse    (stop_pulse[p])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  eth_rx_parser #(.CONTROL(1'b0), .PAUSE(1'b1)) u_parser_daq (
    .clk           (clk_sys),
    .rst           (rst_sys),
    .flush         (receive_hold[0]),
    .own_mac       (daq_mac),
    .own_ip        (daq_ip),
    .fifo_read     (fifo_read[0]),
    .fifo_data     (fifo_data[0]),
    .fifo_empty    (fifo_empty[0]),
    .frame_pulse   (frame_pulse[0]),
    .arp_request   (arp_request[0]),
    .arp_mac       (arp_mac[0]),
    .arp_ip        (arp_ip[0]),
    .arp_busy      (arp_busy[0]),
    .pause_load    (pause_load),
    .pause_quanta  (pause_quanta),
    .control_start (),
    .peer_mac      (),
    .peer_ip       (),
    .peer_port     (),
    .udp_length    (),
    .control_ready (1'b0),
    .payload_valid (),
    .payload_byte  (),
    .payload_end   (),
    .payload_take  (1'b0),
    .control_done  (1'b0)
  );

  eth_rx_parser #(.CONTROL(1'b1), .PAUSE(1'b0)) u_parser_control (
    .clk           (clk_sys),
    .rst           (rst_sys),
    .flush         (receive_hold[1]),
    .own_mac       (ctrl_mac),
    .own_ip        (ctrl_ip),
    .fifo_read     (fifo_read[1]),
    .fifo_data     (fifo_data[1]),
    .fifo_empty    (fifo_empty[1]),
    .frame_pulse   (frame_pulse[1]),
    .arp_request   (arp_request[1]),
    .arp_mac       (arp_mac[1]),
    .arp_ip        (arp_ip[1]),
    .arp_busy      (arp_busy[1]),
    .pause_load    (),
    .pause_quanta  (),
    .control_start (control_start),
    .peer_mac      (peer_mac),
    .peer_ip       (peer_ip),
    .peer_port     (peer_port),
    .udp_length    (udp_length),
    .control_ready (control_ready),
    .payload_valid (payload_valid),
    .payload_byte  (payload_byte),
    .payload_end   (payload_end),
    .payload_take  (payload_take),
    .control_done  (control_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Transmit MACs
  // ==========================================================================
  // Source 0 of each MAC is its ARP reply and wins at a frame boundary.
  // Source 1 is the DAQ stream on port 0 and the control reply on port 1.
  logic [1:0][1:0]       frame_request, grant;
  logic [1:0][1:0][10:0] frame_length;
  logic [1:0][1:0][7:0]  byte_data;
  logic [1:0]            frame_done, byte_strobe;
  logic [1:0][10:0]      byte_index;
  logic [1:0][7:0]       tx_data;
  logic [1:0]            tx_enable;
  logic                  daq_abort;
  logic [1:0]            pause_port;

  assign pause_port = {1'b0, pause_load};

  // TX_ER marks a DAQ frame cut by a reset, never a control reply. It is
  // formed outside the loop, because Icarus drops the loop variable from
  // every port of an instance that has an expression of it on a port.
  logic [1:0] tx_error;

  assign tx_error = {1'b0, daq_abort && tx_enable[0]};

  for (genvar p = 0; p < 2; p++) begin : g_transmit
    /* verilator lint_off PINCONNECTEMPTY */
    eth_tx_mac u_mac (
      .clk           (clk_sys),
      .rst           (rst_sys),
      .frame_request (frame_request[p]),
      .frame_length  (frame_length[p]),
      .grant         (grant[p]),
      .frame_done    (frame_done[p]),
      .byte_strobe   (byte_strobe[p]),
      .byte_index    (byte_index[p]),
      .byte_data     (byte_data[p]),
      .pause_load    (pause_port[p]),
      .pause_quanta  (pause_quanta),
      .paused        (),
      .tx_data       (tx_data[p]),
      .tx_enable     (tx_enable[p])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    eth_rgmii_tx u_rgmii_tx (
      .clk_sys      (clk_sys),
      .clk_sys90    (clk_sys90),
      .tx_data      (tx_data[p]),
      .tx_enable    (tx_enable[p]),
      .tx_error     (tx_error[p]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_txd    (rgmii_txd[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p])
    );

    eth_arp_reply u_arp (
      .clk           (clk_sys),
      .rst           (rst_sys),
      .request       (arp_request[p]),
      .asker_mac     (arp_mac[p]),
      .asker_ip      (arp_ip[p]),
      .own_mac       (own_mac[p]),
      .own_ip        (own_ip[p]),
      .busy          (arp_busy[p]),
      .frame_request (frame_request[p][0]),
      .frame_length  (frame_length[p][0]),
      .grant         (grant[p][0]),
      .byte_strobe   (byte_strobe[p]),
      .byte_index    (byte_index[p]),
      .byte_data     (byte_data[p][0]),
      .frame_done    (frame_done[p]),
      .sent_pulse    (arp_sent[p])
    );
  end

  // ==========================================================================
  // DAQ stream, port 0
  // ==========================================================================
  logic daq_sent, daq_discarded;

  eth_daq_tx u_daq_tx (
    .clk              (clk_sys),
    .rst              (rst_sys),
    .enable           (daq_enable),
    .own_mac          (daq_mac),
    .own_ip           (daq_ip),
    .dest_mac         (dest_mac),
    .dest_ip          (dest_ip),
    .dest_port        (dest_port),
    .daq_packet_ready (daq_packet_ready),
    .daq_read         (daq_read),
    .daq_data         (daq_data),
    .daq_last         (daq_last),
    .frame_request    (frame_request[0][1]),
    .frame_length     (frame_length[0][1]),
    .grant            (grant[0][1]),
    .byte_strobe      (byte_strobe[0]),
    .byte_index       (byte_index[0]),
    .byte_data        (byte_data[0][1]),
    .frame_done       (frame_done[0]),
    .sent_pulse       (daq_sent),
    .discard_pulse    (daq_discarded),
    .abort            (daq_abort)
  );

  // ==========================================================================
  // Control protocol, port 1
  // ==========================================================================
  logic        reg_request, reg_write, reg_done;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic [7:0]  reg_status;
  logic        answered, dropped, command_error;

  eth_control u_control (
    .clk            (clk_sys),
    .rst            (rst_sys),
    .own_mac        (ctrl_mac),
    .own_ip         (ctrl_ip),
    .start          (control_start),
    .peer_mac       (peer_mac),
    .peer_ip        (peer_ip),
    .peer_port      (peer_port),
    .udp_length     (udp_length),
    .ready          (control_ready),
    .payload_valid  (payload_valid),
    .payload_byte   (payload_byte),
    .payload_end    (payload_end),
    .payload_take   (payload_take),
    .done           (control_done),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .frame_request  (frame_request[1][1]),
    .frame_length   (frame_length[1][1]),
    .grant          (grant[1][1]),
    .byte_strobe    (byte_strobe[1]),
    .byte_index     (byte_index[1]),
    .byte_data      (byte_data[1][1]),
    .frame_done     (frame_done[1]),
    .answered_pulse (answered),
    .dropped_pulse  (dropped),
    .error_pulse    (command_error)
  );

  // ==========================================================================
  // System registers and register bridge
  // ==========================================================================
  logic        core_request, core_done, bridge_timeout;
  logic [7:0]  core_status;
  logic [31:0] core_rdata;
  logic [1:0]  mdio_out, mdio_enable;

  eth_sys_regs #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_regs (
    .clk_sys            (clk_sys),
    .rst_sys            (rst_sys),
    .request            (reg_request),
    .write              (reg_write),
    .address            (reg_address),
    .wdata              (reg_wdata),
    .done               (reg_done),
    .status             (reg_status),
    .rdata              (reg_rdata),
    .core_request       (core_request),
    .core_done          (core_done),
    .core_status        (core_status),
    .core_rdata         (core_rdata),
    .daq_mac            (daq_mac),
    .daq_ip             (daq_ip),
    .ctrl_mac           (ctrl_mac),
    .ctrl_ip            (ctrl_ip),
    .dest_mac           (dest_mac),
    .dest_ip            (dest_ip),
    .dest_port          (dest_port),
    .daq_enable         (daq_enable),
    .clock_status       (clock_status),
    .receive_running    (receive_running),
    .count_pulse        (count_pulse),
    .core_reset_request (core_reset_request),
    .phy_mdc            (phy_mdc),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (phy_mdio),
    .phy_reset_n        (phy_reset_n)
  );

  for (genvar p = 0; p < 2; p++) begin : g_mdio
    assign phy_mdio[p] = mdio_enable[p] ? mdio_out[p] : 1'bz;
  end

  eth_reg_bridge u_bridge (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .request       (core_request),
    .write         (reg_write),
    .address       (reg_address),
    .wdata         (reg_wdata),
    .done          (core_done),
    .status        (core_status),
    .rdata         (core_rdata),
    .timeout_pulse (bridge_timeout),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .creg_req      (creg_req),
    .creg_we       (creg_we),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_ack      (creg_ack),
    .creg_status   (creg_status),
    .creg_rdata    (creg_rdata),
    .clearing      (core_clearing)
  );

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  // ARP replies of the two ports can end in the same cycle. The second one
  // is counted a cycle later. All pulses are registered once on their way
  // to the counters.
  logic arp_carry;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      arp_carry   <= 1'b0;
      count_pulse <= '0;
    end else begin
      arp_carry   <= arp_sent[0] && arp_sent[1];
      count_pulse <= {
    bridge_timeout,
    stop_pulse[1],
    stop_pulse[0],
    daq_discarded,
    daq_sent,
    command_error,
    dropped,
    answered,
    arp_sent[0] || arp_sent[1] || arp_carry,
    pause_load,
    frame_done[1],
    frame_done[0],
    drop_pulse[1],
    frame_pulse[1],
    drop_pulse[0],
    frame_pulse[0]
      };
    end
  end

endmodule
