// ============================================================================
// readout_hub.sv : slot tracker, crossbar, builder and DAQ buffer
// ============================================================================

module readout_hub
  import srp_pkg::*;
  import readout_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_config_t                          cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  us_tick,

  // events and slots
  input  logic                                  ev_accept,
  input  logic [EVENT_BITS-1:0]                 ev_number,
  input  logic [11:0]                           ev_bx,
  input  logic                                  resync_clear,
  input  logic [SLOTS-1:0]                      slot_busy,
  input  logic [SLOTS-1:0][EVENT_BITS-1:0]      slot_event,
  output logic                                  ev_release,
  output logic [SLOT_BITS-1:0]                  release_slot,

  // lane state
  input  logic [UNITS-1:0]                      frame_locked,
  input  logic                                  flag_locked,
  input  logic [3:0]                            neighbor_locked,

  // map and primitives
  input  logic                                  map_valid,
  input  logic [SLOT_BITS-1:0]                  map_slot,
  input  map_entry_t [TOWERS-1:0]               map,
  input  logic [15:0]                           map_status,
  input  logic [SLOTS-1:0]                      prim_done,
  input  logic [SLOTS-1:0]                      prim_missing,
  output logic [SLOT_BITS-1:0]                  prim_rd_slot,
  output logic [4:0]                            prim_rd_tower,
  input  logic [15:0]                           prim_rd_data,

  // slices
  output slice_down_t [1:0]                     down,
  output logic [1:0][9:0][15:0]                 weight,
  input  table_write_t                          threshold_write,
  output table_write_t [1:0]                    threshold_side,
  input  logic [UNITS-1:0][15:0]                up_data,
  input  logic [UNITS-1:0][SLICE_COUNTS-1:0]    up_count,

  // DAQ buffer, system side
  input  logic                                  clk_sys,
  input  logic                                  rst_sys,
  output logic                                  daq_packet_ready,
  input  logic                                  daq_read,
  output logic [15:0]                           daq_data,
  output logic                                  daq_last,

  output logic [15:0]                           count_pulse
);

  // ==========================================================================
  // Slot tracker
  // ==========================================================================
  logic [SLOTS-1:0]       reserved, new_reservation, map_made;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [EVENT_BITS-1:0]  read_event;
  logic [11:0]            read_bx;
  logic [SLOT_BITS-1:0]   probe_slot, oldest;
  logic                   probe_valid, probe_expired;
  logic [11:0]            probe_event;

  slot_tracker u_tracker (
    .clk             (clk_core),
    .rst             (rst_core),
    .resync_clear    (resync_clear),
    .us_tick         (us_tick),
    .frame_timeout   (cfg.frame_timeout),
    .ev_accept       (ev_accept),
    .ev_number       (ev_number),
    .ev_bx           (ev_bx),
    .slot_busy       (slot_busy),
    .slot_event      (slot_event),
    .release_valid   (ev_release),
    .release_index   (release_slot),
    .map_valid       (map_valid),
    .map_slot        (map_slot),
    .reserved        (reserved),
    .new_reservation (new_reservation),
    .map_made        (map_made),
    .read_slot       (read_slot),
    .read_event      (read_event),
    .read_bx         (read_bx),
    .probe_slot      (probe_slot),
    .probe_valid     (probe_valid),
    .probe_event     (probe_event),
    .probe_expired   (probe_expired)
  );

  // ==========================================================================
  // Lane state
  // ==========================================================================
  // The lock bits come from the lane receivers at both edges of the die and
  // are registered on entry, before any logic.
  logic [UNITS-1:0] frame_locked_seen;
  logic             flag_locked_seen;
  logic [3:0]       neighbor_locked_seen;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      frame_locked_seen    <= '0;
      flag_locked_seen     <= 1'b0;
      neighbor_locked_seen <= '0;
    end else begin
      frame_locked_seen    <= frame_locked;
      flag_locked_seen     <= flag_locked;
      neighbor_locked_seen <= neighbor_locked;
    end
  end

  // ==========================================================================
  // Fragment builder
  // ==========================================================================
  gather_cmd_t                 cmd;
  logic [15:0]                 gather_data;
  logic [SLICE_COUNTS-1:0][4:0] slice_sum;
  logic [BUILDER_COUNTS-1:0]   builder_count;

  logic                        daq_wr_en, daq_commit, daq_rollback, daq_full;
  logic [17:0]                 daq_wr_data;
  logic [DAQ_ADDR_BITS:0]      daq_free;

  fragment_builder u_builder (
    .clk             (clk_core),
    .rst             (rst_core),
    .resync_clear    (resync_clear),
    .us_tick         (us_tick),
    .board_id        (cfg.board_id),
    .reserved        (reserved),
    .map_made        (map_made),
    .read_event      (read_event),
    .read_bx         (read_bx),
    .oldest          (oldest),
    .ev_release      (ev_release),
    .release_slot    (release_slot),
    .map_valid       (map_valid),
    .map_slot        (map_slot),
    .map             (map),
    .map_status      (map_status),
    .prim_done       (prim_done),
    .prim_missing    (prim_missing),
    .prim_rd_slot    (read_slot),
    .prim_rd_tower   (prim_rd_tower),
    .prim_rd_data    (prim_rd_data),
    .frame_locked    (frame_locked_seen),
    .flag_locked     (flag_locked_seen),
    .neighbor_locked (neighbor_locked_seen),
    .cmd             (cmd),
    .gather_data     (gather_data),
    .daq_wr_en       (daq_wr_en),
    .daq_wr_data     (daq_wr_data),
    .daq_commit      (daq_commit),
    .daq_rollback    (daq_rollback),
    .daq_full        (daq_full),
    .daq_free        (daq_free),
    .count           (builder_count)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  slice_down_t down_in;

  always_comb begin
    down_in                 = '0;
    down_in.resync          = resync_clear;
    down_in.reserved        = reserved;
    down_in.new_reservation = new_reservation;
    down_in.oldest          = oldest;
    down_in.probe_slot      = probe_slot;
    down_in.probe_valid     = probe_valid;
    down_in.probe_event     = probe_event;
    down_in.probe_expired   = probe_expired;
    down_in.map_valid       = map_valid;
    down_in.map_slot        = map_slot;
    down_in.map             = map;
    down_in.cmd             = cmd;
  end

  readout_crossbar u_crossbar (
    .clk           (clk_core),
    .rst           (rst_core),
    .down_in       (down_in),
    .weight_in     (cfg.weight),
    .table_in      (threshold_write),
    .gather_data   (gather_data),
    .count_sum     (slice_sum),
    .down_out      (down),
    .weight_out    (weight),
    .table_out     (threshold_side),
    .up_data       (up_data),
    .up_count      (up_count)
  );

  // ==========================================================================
  // DAQ buffer
  // ==========================================================================
  // Entry bit 16 marks the last word of a packet. Packets are committed
  // whole, so a non-empty buffer always holds the rest of a packet.
  logic [17:0]            daq_rd_data;
  logic                   daq_empty;
  logic [DAQ_ADDR_BITS:0] daq_count;

  // The DAQ port decodes the head word in its own cycle, so the buffer
  // gives it registered words.
  cdc_fifo #(
    .WIDTH     (18),
    .ADDR_BITS (DAQ_ADDR_BITS),
    .COMMIT    (1'b1),
    .OUT_STAGE (1'b1)
  ) u_daq_buffer (
    .wr_clk      (clk_core),
    .wr_rst      (rst_core),
    .wr_en       (daq_wr_en),
    .wr_data     (daq_wr_data),
    .wr_full     (daq_full),
    .wr_commit   (daq_commit),
    .wr_rollback (daq_rollback),
    .wr_free     (daq_free),
    .rd_clk      (clk_sys),
    .rd_rst      (rst_sys),
    .rd_en       (daq_read),
    .rd_data     (daq_rd_data),
    .rd_empty    (daq_empty),
    .rd_count    (daq_count)
  );

  assign daq_packet_ready = !daq_empty;
  assign daq_data         = daq_rd_data[15:0];
  assign daq_last         = daq_rd_data[16];

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Slice events of one cycle are summed and paid out one pulse per cycle.
  logic [SLICE_COUNTS-1:0][9:0] owed;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      owed        <= '0;
      count_pulse <= '0;
    end else begin
      for (int c = 0; c < SLICE_COUNTS; c++) begin
        owed[c]        <= owed[c] + 10'(slice_sum[c]) - 10'(owed[c] != '0);
        count_pulse[c] <= owed[c] != '0;
      end
      count_pulse[15:SLICE_COUNTS] <= builder_count;
    end
  end

  assign prim_rd_slot = read_slot;

  logic unused_hub;
  assign unused_hub = ^{daq_count, daq_rd_data[17]};

endmodule
