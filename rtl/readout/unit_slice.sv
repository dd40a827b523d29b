// ============================================================================
// unit_slice.sv : bank writer, event bank, filter and serializer
// ============================================================================

// Kept as its own module so that synthesis cannot merge the input registers
// of the 24 slices into one copy that drives the whole die.
(* keep_hierarchy *)
module unit_slice
  import srp_pkg::*;
  import readout_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                      clk,
  input  logic                      rst,

  // lane FIFO
  input  logic                      frm_valid,
  input  logic [17:0]               frm_entry,
  output logic                      frm_ready,
  input  logic                      frame_locked,

  // hub
  input  slice_down_t               down,
  input  logic [9:0][15:0]          weight,
  input  table_write_t              threshold_write,
  output logic [15:0]               up_data,
  output logic [SLICE_COUNTS-1:0]   up_count,
  output logic                      lane_silent
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                 resync;
  logic [SLOTS-1:0]     reserved, new_reservation;
  logic [SLOT_BITS-1:0] oldest, probe_slot, map_slot;
  logic                 probe_valid, probe_expired, map_valid;
  logic [11:0]          probe_event;
  /* verilator lint_off UNUSEDSIGNAL */
  map_entry_t           map_entry;    // forced bit not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  gather_cmd_t          cmd;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      resync          <= 1'b0;
      reserved        <= '0;
      new_reservation <= '0;
      probe_expired   <= 1'b0;
      oldest          <= '0;
      probe_slot      <= '0;
      probe_valid     <= 1'b0;
      probe_event     <= '0;
      map_valid       <= 1'b0;
      map_slot        <= '0;
      map_entry       <= '0;
      cmd             <= '0;
    end else begin
      resync          <= down.resync;
      reserved        <= down.reserved;
      new_reservation <= down.new_reservation;
      probe_expired   <= down.probe_expired;
      oldest          <= down.oldest;
      probe_slot      <= down.probe_slot;
      probe_valid     <= down.probe_valid;
      probe_event     <= down.probe_event;
      map_valid       <= down.map_valid;
      map_slot        <= down.map_slot;
      map_entry       <= down.map[UNIT];
      cmd             <= down.cmd;
    end
  end

  // ==========================================================================
  // Lane FIFO entry buffer
  // ==========================================================================
  // Two entries with a registered ready. The lane FIFO's block RAM output
  // then feeds only these registers, and the writer's decision never runs
  // back into the FIFO's read pointer in the same cycle.
  logic [1:0][17:0] held_entry;
  logic [1:0]       held_valid;
  logic             held_take, held_pop, writer_ready;
  logic [17:0]      writer_entry;

  assign frm_ready    = !held_valid[1];
  assign held_take    = frm_valid && frm_ready;
  assign writer_entry = held_entry[0];
  assign held_pop     = held_valid[0] && writer_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= '0;
      held_entry <= '0;
    end else begin
      case ({held_take, held_pop})
        2'b10: begin
          if (held_valid[0]) begin
            held_entry[1] <= frm_entry;
            held_valid[1] <= 1'b1;
          end else begin
            held_entry[0] <= frm_entry;
            held_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          held_entry[0] <= held_entry[1];
          held_valid    <= {1'b0, held_valid[1]};
        end
        2'b11: begin
          held_entry[0] <= held_valid[1] ? held_entry[1] : frm_entry;
          if (held_valid[1]) held_entry[1] <= frm_entry;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Bank writer
  // ==========================================================================
  logic [LANES-1:0]          wr_en;
  logic [BANK_ADDR_BITS-1:0] wr_addr;
  logic [LANES-1:0][15:0]    wr_data;
  logic [SLOT_BITS-1:0]      here;
  logic [SLOTS-1:0]          here_hit;
  logic                      here_present, look_present, look_missing;
  logic [SLICE_COUNTS-1:0]   writer_count;

  bank_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .resync          (resync),
    .frm_valid       (held_valid[0]),
    .frm_entry       (writer_entry),
    .frm_ready       (writer_ready),
    .lane_locked     (frame_locked),
    .reserved        (reserved),
    .new_reservation (new_reservation),
    .oldest          (oldest),
    .probe_slot      (probe_slot),
    .probe_valid     (probe_valid),
    .probe_event     (probe_event),
    .probe_expired   (probe_expired),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .here            (here),
    .here_hit        (here_hit),
    .here_present    (here_present),
    .look_slot       (cmd.slot),
    .look_present    (look_present),
    .look_missing    (look_missing),
    .silent          (lane_silent),
    .count           (writer_count)
  );

  // ==========================================================================
  // Map state per slot
  // ==========================================================================
  // The builder asks for a report only once the map of the slot is made,
  // and the map reaches the slice on the same down bus several cycles
  // ahead of that command. The waiting filter is therefore set before any
  // report of its slot, and decided needs no map flag of its own.
  logic [SLOTS-1:0]     filter_pending;
  logic                 filter_done, filter_need, runnable, decided;
  logic [SLOT_BITS-1:0] filter_slot;

  assign filter_need = !map_entry.marked && map_entry.class_code == CLASS_MEDIUM;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      filter_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (resync || new_reservation[s]) begin
          filter_pending[s] <= 1'b0;
        end else begin
          if (map_valid && filter_need && map_slot == SLOT_BITS'(s)) filter_pending[s] <= 1'b1;
          if (filter_done && filter_slot == SLOT_BITS'(s))                filter_pending[s] <= 1'b0;
        end
      end
    end
  end

  // the filter is offered the probe slot once its frame is present
  assign runnable = here_present && |(here_hit & filter_pending);
  assign decided  = look_missing || (look_present && !filter_pending[cmd.slot]);

  // ==========================================================================
  // Event buffer bank
  // ==========================================================================
  logic                      serial_req;
  logic [BANK_ADDR_BITS-1:0] rd_addr, serial_addr, filter_addr;
  logic [LANES-1:0][15:0]    rd_row, kept_row;

  assign rd_addr = serial_req ? serial_addr : filter_addr;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bank_ram u_ram (
      .clk       (clk),
      .wr_en     (wr_en[k]),
      .wr_addr   (wr_addr),
      .wr_data   (wr_data[k]),
      .rd_addr   (rd_addr),
      .rd_keep   (serial_req),
      .rd_data   (rd_row[k]),
      .kept_data (kept_row[k])
    );
  end

  // ==========================================================================
  // Filter and keep masks
  // ==========================================================================
  logic [CRYSTALS-1:0] keep_mask;
  logic [4:0]          keep_count, limit_crystal;
  logic [31:0]         limit;

  threshold_table #(.UNIT(UNIT)) u_thresholds (
    .clk     (clk),
    .rst     (rst),
    .write   (threshold_write),
    .crystal (limit_crystal),
    .value   (limit)
  );

  zs_filter u_filter (
    .clk        (clk),
    .rst        (rst),
    .resync     (resync),
    .runnable   (runnable),
    .run_slot   (here),
    .weight     (weight),
    .crystal    (limit_crystal),
    .limit      (limit),
    .rd_addr    (filter_addr),
    .rd_grant   (!serial_req),
    .rd_row     (rd_row),
    .done       (filter_done),
    .done_slot  (filter_slot),
    .keep_mask  (keep_mask),
    .keep_count (keep_count)
  );

  logic [CRYSTALS+4:0] mask_mem [SLOTS];
  logic [CRYSTALS+4:0] mask_word;

  always_ff @(posedge clk) begin
    if (filter_done) mask_mem[filter_slot] <= {keep_count, keep_mask};
  end

  assign mask_word = mask_mem[cmd.slot];

  // ==========================================================================
  // Serializer
  // ==========================================================================
  bank_serializer #(.UNIT(UNIT)) u_serializer (
    .clk         (clk),
    .rst         (rst),
    .resync      (resync),
    .cmd         (cmd),
    .cmd_mask    (mask_word[CRYSTALS-1:0]),
    .cmd_count   (mask_word[CRYSTALS+4:CRYSTALS]),
    .cmd_decided (decided),
    .cmd_missing (look_missing),
    .rd_req      (serial_req),
    .rd_addr     (serial_addr),
    .kept_row    (kept_row),
    .out_data    (up_data)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      up_count <= '0;
    end else begin
      up_count               <= writer_count;
      up_count[COUNT_FILTER] <= filter_done;
    end
  end

endmodule
