// ============================================================================
// ardeer_srp_top.sv : selective-readout board top level
// ============================================================================

module ardeer_srp_top
  import srp_pkg::*;
(
  // clocks
  input  logic        machine_clk,
  input  logic        osc_clk,

  // frame lanes, six per forwarded clock
  input  logic [3:0]  frame_clk,
  input  logic [23:0] frame_lane,

  // tower flags and neighbor boards
  input  logic        flag_lane,
  input  logic [3:0]  neighbor_in,
  output logic [3:0]  neighbor_out,

  // trigger strobes and throttle
  input  logic        accept,
  input  logic        bc0,
  input  logic        resync,
  output logic        throttle_warning,
  output logic        throttle_busy,
  output logic        throttle_oos,
  output logic        throttle_error,

  // RGMII, port 0 DAQ and port 1 control
  input  logic [1:0]  rgmii_rxc,
  input  logic [1:0][3:0] rgmii_rxd,
  input  logic [1:0]  rgmii_rx_ctl,
  output logic [1:0]  rgmii_txc,
  output logic [1:0][3:0] rgmii_txd,
  output logic [1:0]  rgmii_tx_ctl,
  output logic [1:0]  phy_mdc,
  inout  wire  [1:0]  phy_mdio,
  output logic [1:0]  phy_reset_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core, rst_core, bx_ref;
  logic clk_sys, clk_sys90, rst_sys;
  logic core_reset_request;
  logic [1:0] pll_locked;
  logic       machine_running;

  clock_reset u_clock_reset (
    .machine_clk        (machine_clk),
    .osc_clk            (osc_clk),
    .core_reset_request (core_reset_request),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .bx_ref             (bx_ref),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .pll_locked         (pll_locked),
    .machine_running    (machine_running)
  );

  // ==========================================================================
  // Strobe input registers
  // ==========================================================================
  // syn_useioff places these flip-flops in the input register of each
  // strobe's I/O cell, which fixes the pin-to-register delay for the budget
  // of BX_PHASE. nextpnr stops if one cannot go there, for example when the
  // pin gains a second load. They have no reset, because core_ctrl resets
  // its next stage and samples nothing until the BX phase is known.
  (* syn_useioff *) logic accept_in;
  (* syn_useioff *) logic bc0_in;
  (* syn_useioff *) logic resync_in;

  always_ff @(posedge clk_core) begin
    accept_in <= accept;
    bc0_in    <= bc0;
    resync_in <= resync;
  end

  // ==========================================================================
  // Core control, register file and slot accounting
  // ==========================================================================
  core_config_t cfg;
  logic        us_tick;
  logic        ev_accept;
  logic [EVENT_BITS-1:0] ev_number;
  logic [11:0] ev_bx;
  logic        resync_clear;
  logic        running;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0][EVENT_BITS-1:0] slot_event;
  logic        ev_release;
  logic [SLOT_BITS-1:0] release_slot;

  logic        creg_req, creg_we, creg_ack;
  logic [15:0] creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic [7:0]  creg_status;
  table_write_t threshold_write;
  logic        clearing;

  logic [UNITS-1:0] frame_locked, frame_silent;
  logic [UNITS-1:0] lane_frame_pulse, lane_error_pulse;
  logic        flag_locked;
  logic [3:0]  neighbor_locked;
  logic [3:0]  group_running;
  logic [3:0]  group_reset_request;
  logic [20:0] exchange_count;
  logic [15:0] readout_count;

  logic [31:0] config_status;
  logic [3:0][15:0] offset_least, offset_greatest;
  logic [3:0]  offset_late;
  logic        config_error;
  logic        monitor_clear;

  core_ctrl u_core_ctrl (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .bx_ref              (bx_ref),
    .accept              (accept_in),
    .bc0                 (bc0_in),
    .resync              (resync_in),
    .throttle_warning    (throttle_warning),
    .throttle_busy       (throttle_busy),
    .throttle_oos        (throttle_oos),
    .throttle_error      (throttle_error),
    .reg_req             (creg_req),
    .reg_we              (creg_we),
    .reg_addr            (creg_addr),
    .reg_wdata           (creg_wdata),
    .reg_ack             (creg_ack),
    .reg_status          (creg_status),
    .reg_rdata           (creg_rdata),
    .cfg                 (cfg),
    .us_tick             (us_tick),
    .threshold_write     (threshold_write),
    .clearing            (clearing),
    .ev_accept           (ev_accept),
    .ev_number           (ev_number),
    .ev_bx               (ev_bx),
    .resync_clear        (resync_clear),
    .running             (running),
    .slot_busy           (slot_busy),
    .slot_event          (slot_event),
    .ev_release          (ev_release),
    .release_slot        (release_slot),
    .frame_locked        (frame_locked),
    .frame_silent        (frame_silent),
    .group_running       (group_running),
    .flag_locked         (flag_locked),
    .neighbor_locked     (neighbor_locked),
    .lane_frame_pulse    (lane_frame_pulse),
    .lane_error_pulse    (lane_error_pulse),
    .exchange_count      (exchange_count),
    .readout_count       (readout_count),
    .group_reset_request (group_reset_request),
    .config_status       (config_status),
    .offset_least        (offset_least),
    .offset_greatest     (offset_greatest),
    .offset_late         (offset_late),
    .config_error        (config_error),
    .monitor_clear       (monitor_clear)
  );

  // ==========================================================================
  // Frame lane groups
  // ==========================================================================
  logic [UNITS-1:0]       frm_valid, frm_ready;
  logic [UNITS-1:0][17:0] frm_entry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    lane_group #(.GROUP(g)) u_lane_group (
      .fwd_clk          (frame_clk[g]),
      .lane             (frame_lane[g*GROUP_LANES +: GROUP_LANES]),
      .clk_core         (clk_core),
      .rst_core         (rst_core),
      .reset_request    (group_reset_request[g]),
      .frm_valid        (frm_valid[g*GROUP_LANES +: GROUP_LANES]),
      .frm_entry        (frm_entry[g*GROUP_LANES +: GROUP_LANES]),
      .frm_ready        (frm_ready[g*GROUP_LANES +: GROUP_LANES]),
      .lane_locked      (frame_locked[g*GROUP_LANES +: GROUP_LANES]),
      .clock_running    (group_running[g]),
      .frame_good_pulse (lane_frame_pulse[g*GROUP_LANES +: GROUP_LANES]),
      .frame_bad_pulse  (lane_error_pulse[g*GROUP_LANES +: GROUP_LANES])
    );
  end

  // ==========================================================================
  // Flag intake, neighbor exchange and expansion
  // ==========================================================================
  logic             map_valid;
  logic [SLOT_BITS-1:0] map_slot;
  map_entry_t [TOWERS-1:0] map;
  logic [15:0]      map_status;
  logic [SLOTS-1:0] prim_done, prim_missing;
  logic [SLOT_BITS-1:0] prim_rd_slot;
  logic [4:0]       prim_rd_tower;
  logic [15:0]      prim_rd_data;

  flag_exchange u_flag_exchange (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .cfg             (cfg),
    .us_tick         (us_tick),
    .ev_accept       (ev_accept),
    .ev_number       (ev_number),
    .resync_clear    (resync_clear),
    .running         (running),
    .monitor_clear   (monitor_clear),
    .flag_lane       (flag_lane),
    .neighbor_in     (neighbor_in),
    .neighbor_out    (neighbor_out),
    .map_valid       (map_valid),
    .map_slot        (map_slot),
    .map             (map),
    .map_status      (map_status),
    .prim_done       (prim_done),
    .prim_missing    (prim_missing),
    .prim_rd_slot    (prim_rd_slot),
    .prim_rd_tower   (prim_rd_tower),
    .prim_rd_data    (prim_rd_data),
    .flag_locked     (flag_locked),
    .neighbor_locked (neighbor_locked),
    .config_status   (config_status),
    .offset_least    (offset_least),
    .offset_greatest (offset_greatest),
    .offset_late     (offset_late),
    .config_error    (config_error),
    .count_pulse     (exchange_count)
  );

  // ==========================================================================
  // Banks, filters, crossbar and fragment builder
  // ==========================================================================
  logic        daq_packet_ready, daq_read, daq_last;
  logic [15:0] daq_data;

  readout_core u_readout_core (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .cfg              (cfg),
    .us_tick          (us_tick),
    .threshold_write  (threshold_write),
    .ev_accept        (ev_accept),
    .ev_number        (ev_number),
    .ev_bx            (ev_bx),
    .resync_clear     (resync_clear),
    .slot_busy        (slot_busy),
    .slot_event       (slot_event),
    .ev_release       (ev_release),
    .release_slot     (release_slot),
    .frm_valid        (frm_valid),
    .frm_entry        (frm_entry),
    .frm_ready        (frm_ready),
    .frame_locked     (frame_locked),
    .frame_silent     (frame_silent),
    .flag_locked      (flag_locked),
    .neighbor_locked  (neighbor_locked),
    .map_valid        (map_valid),
    .map_slot         (map_slot),
    .map              (map),
    .map_status       (map_status),
    .prim_done        (prim_done),
    .prim_missing     (prim_missing),
    .prim_rd_slot     (prim_rd_slot),
    .prim_rd_tower    (prim_rd_tower),
    .prim_rd_data     (prim_rd_data),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .daq_packet_ready (daq_packet_ready),
    .daq_read         (daq_read),
    .daq_data         (daq_data),
    .daq_last         (daq_last),
    .count_pulse      (readout_count)
  );

  // ==========================================================================
  // Ethernet ports, control protocol and register bridge
  // ==========================================================================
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
    .core_clearing      (clearing),
    .core_reset_request (core_reset_request),
    .clock_status       ({machine_running, group_running, pll_locked})
  );

endmodule
