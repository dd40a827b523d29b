// ============================================================================
// readout_core.sv : event banks, filters, crossbar and fragment builder
// ============================================================================

module readout_core
  import srp_pkg::*;
  import readout_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core,
  input  core_config_t                      cfg,
  input  logic                              us_tick,
  input  table_write_t                      threshold_write,

  // events and slots
  input  logic                              ev_accept,
  input  logic [EVENT_BITS-1:0]             ev_number,
  input  logic [11:0]                       ev_bx,
  input  logic                              resync_clear,
  input  logic [SLOTS-1:0]                  slot_busy,
  input  logic [SLOTS-1:0][EVENT_BITS-1:0]  slot_event,
  output logic                              ev_release,
  output logic [SLOT_BITS-1:0]              release_slot,

  // lane FIFOs
  input  logic [UNITS-1:0]                  frm_valid,
  input  logic [UNITS-1:0][17:0]            frm_entry,
  output logic [UNITS-1:0]                  frm_ready,
  input  logic [UNITS-1:0]                  frame_locked,
  output logic [UNITS-1:0]                  frame_silent,
  input  logic                              flag_locked,
  input  logic [3:0]                        neighbor_locked,

  // map and primitives
  input  logic                              map_valid,
  input  logic [SLOT_BITS-1:0]              map_slot,
  input  map_entry_t [TOWERS-1:0]           map,
  input  logic [15:0]                       map_status,
  input  logic [SLOTS-1:0]                  prim_done,
  input  logic [SLOTS-1:0]                  prim_missing,
  output logic [SLOT_BITS-1:0]              prim_rd_slot,
  output logic [4:0]                        prim_rd_tower,
  input  logic [15:0]                       prim_rd_data,

  // DAQ buffer, system side
  input  logic                              clk_sys,
  input  logic                              rst_sys,
  output logic                              daq_packet_ready,
  input  logic                              daq_read,
  output logic [15:0]                       daq_data,
  output logic                              daq_last,

  output logic [15:0]                       count_pulse
);

  slice_down_t [1:0]                  down;
  logic [1:0][9:0][15:0]              weight;
  table_write_t [1:0]                 threshold_side;
  logic [UNITS-1:0][15:0]             up_data;
  logic [UNITS-1:0][SLICE_COUNTS-1:0] up_count;

  // ==========================================================================
  // Silent lanes
  // ==========================================================================
  // A lane whose front end has stopped sending counts as unlocked in the
  // fragment header and the error line, while the slices and FRAME_LOCKED
  // keep the real lock. Each slice drives its own bit of frame_silent.

  // ==========================================================================
  // Hub at the centre of the die
  // ==========================================================================
  readout_hub u_hub (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .cfg              (cfg),
    .us_tick          (us_tick),
    .ev_accept        (ev_accept),
    .ev_number        (ev_number),
    .ev_bx            (ev_bx),
    .resync_clear     (resync_clear),
    .slot_busy        (slot_busy),
    .slot_event       (slot_event),
    .ev_release       (ev_release),
    .release_slot     (release_slot),
    .frame_locked     (frame_locked & ~frame_silent),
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
    .down             (down),
    .weight           (weight),
    .threshold_write  (threshold_write),
    .threshold_side   (threshold_side),
    .up_data          (up_data),
    .up_count         (up_count),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .daq_packet_ready (daq_packet_ready),
    .daq_read         (daq_read),
    .daq_data         (daq_data),
    .daq_last         (daq_last),
    .count_pulse      (count_pulse)
  );

  // ==========================================================================
  // Unit slices, units 0 to 11 on the left side and 12 to 23 on the right
  // ==========================================================================
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int SIDE = (u < SIDE_UNITS) ? 0 : 1;

    unit_slice #(.UNIT(u)) u_slice (
      .clk          (clk_core),
      .rst          (rst_core),
      .frm_valid    (frm_valid[u]),
      .frm_entry    (frm_entry[u]),
      .frm_ready    (frm_ready[u]),
      .frame_locked (frame_locked[u]),
      .down         (down[SIDE]),
      .weight       (weight[SIDE]),
      .threshold_write (threshold_side[SIDE]),
      .up_data      (up_data[u]),
      .up_count     (up_count[u]),
      .lane_silent  (frame_silent[u])
    );
  end

endmodule
