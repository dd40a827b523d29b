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

  // link commissioning
  logic [GROUPS-1:0]                 group_in_reset, group_scan_request;
  logic [2:0]                        scan_lane_in_group;
  logic [4:0]                        scan_k;
  logic [GROUPS-1:0]                 group_scan_result_valid;
  logic [GROUPS-1:0][6:0]            group_scan_result_tap;
  logic [GROUPS-1:0][15:0]           group_scan_result_count;
  logic [UNITS-1:0]                  frame_record_valid;
  train_record_t [UNITS-1:0]         frame_record;
  logic [UNITS-1:0][7:0]             frame_code_count, frame_disparity_count;
  logic [LINK_LANES-1:0]             link_scan_request;
  logic [LINK_LANES-1:0]             link_scan_result_valid;
  logic [LINK_LANES-1:0][6:0]        link_scan_result_tap;
  logic [LINK_LANES-1:0][15:0]       link_scan_result_count;
  logic [LINK_LANES-1:0]             link_record_valid;
  train_record_t [LINK_LANES-1:0]    link_record;
  logic [LINK_LANES-1:0]             link_code_error, link_disparity_error;
  logic                              test_mode, test_latch, counter_clear;
  logic [3:0][2:0][47:0]             test_counts;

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
    .monitor_clear       (monitor_clear),
    .group_in_reset          (group_in_reset),
    .group_scan_request      (group_scan_request),
    .scan_lane_in_group      (scan_lane_in_group),
    .scan_k                  (scan_k),
    .group_scan_result_valid (group_scan_result_valid),
    .group_scan_result_tap   (group_scan_result_tap),
    .group_scan_result_count (group_scan_result_count),
    .frame_record_valid      (frame_record_valid),
    .frame_record            (frame_record),
    .frame_code_count        (frame_code_count),
    .frame_disparity_count   (frame_disparity_count),
    .link_scan_request       (link_scan_request),
    .link_scan_result_valid  (link_scan_result_valid),
    .link_scan_result_tap    (link_scan_result_tap),
    .link_scan_result_count  (link_scan_result_count),
    .link_record_valid       (link_record_valid),
    .link_record             (link_record),
    .link_code_error         (link_code_error),
    .link_disparity_error    (link_disparity_error),
    .test_mode               (test_mode),
    .test_latch              (test_latch),
    .counter_clear           (counter_clear),
    .test_counts             (test_counts)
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
      .frame_bad_pulse  (lane_error_pulse[g*GROUP_LANES +: GROUP_LANES]),
      .group_in_reset    (group_in_reset[g]),
      .scan_request      (group_scan_request[g]),
      .scan_lane         (scan_lane_in_group),
      .scan_k            (scan_k),
      .scan_result_valid (group_scan_result_valid[g]),
      .scan_result_tap   (group_scan_result_tap[g]),
      .scan_result_count (group_scan_result_count[g]),
      .record_valid      (frame_record_valid[g*GROUP_LANES +: GROUP_LANES]),
      .record            (frame_record[g*GROUP_LANES +: GROUP_LANES]),
      .code_count        (frame_code_count[g*GROUP_LANES +: GROUP_LANES]),
      .disparity_count   (frame_disparity_count[g*GROUP_LANES +: GROUP_LANES])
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
    .count_pulse     (exchange_count),
    .link_scan_request      (link_scan_request),
    .scan_k                 (scan_k),
    .link_scan_result_valid (link_scan_result_valid),
    .link_scan_result_tap   (link_scan_result_tap),
    .link_scan_result_count (link_scan_result_count),
    .link_record_valid      (link_record_valid),
    .link_record            (link_record),
    .link_code_error        (link_code_error),
    .link_disparity_error   (link_disparity_error),
    .test_mode              (test_mode),
    .counter_clear          (counter_clear),
    .test_latch             (test_latch),
    .test_counts            (test_counts)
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
