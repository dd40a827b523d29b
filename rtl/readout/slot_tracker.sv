// ============================================================================
// slot_tracker.sv : slot reservations, frame timeout and event probe
// ============================================================================

module slot_tracker
  import srp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              resync_clear,
  input  logic                              us_tick,
  input  logic [15:0]                       frame_timeout,

  // core control
  input  logic                              ev_accept,
  input  logic [EVENT_BITS-1:0]             ev_number,
  input  logic [11:0]                       ev_bx,
  input  logic [SLOTS-1:0]                  slot_busy,
  input  logic [SLOTS-1:0][EVENT_BITS-1:0]  slot_event,
  input  logic                              release_valid,
  input  logic [SLOT_BITS-1:0]              release_index,

  // map made
  input  logic                              map_valid,
  input  logic [SLOT_BITS-1:0]              map_slot,

  output logic [SLOTS-1:0]                  reserved,
  output logic [SLOTS-1:0]                  new_reservation,
  output logic [SLOTS-1:0]                  map_made,
  input  logic [SLOT_BITS-1:0]              read_slot,
  output logic [EVENT_BITS-1:0]             read_event,
  output logic [11:0]                       read_bx,
  output logic [SLOT_BITS-1:0]              probe_slot,
  output logic                              probe_valid,
  output logic [11:0]                       probe_event,
  output logic                              probe_expired
);

  // ==========================================================================
  // Reservation detection
  // ==========================================================================
  // An accept is taken as reserved once the core shows its slot busy with
  // its number. An overflowed accept never shows up and times out, so the
  // tracker does not depend on the cycle in which the core updates its table.
  localparam int WATCH_CYCLES = 8;

  logic                  pending;
  logic [EVENT_BITS-1:0] pending_event;
  logic [11:0]           pending_bx;
  logic [2:0]            pending_age;
  logic [SLOT_BITS-1:0]  pending_slot;
  logic                  hit;

  // The slot of the pending accept is looked up a cycle before the hit. Its
  // event number is selected one cycle earlier still and compared in the
  // next, which keeps the select and the wide compare in separate cycles.
  // A reservation is therefore seen at the earliest three cycles after the
  // accept. A number that shows up a cycle late only delays the hit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVENT_BITS-1:0] shown_event, walk_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [EVENT_BITS-1:SLOT_BITS] shown_number;
  logic                          shown_match, shown_busy, shown_free;

  assign pending_slot = pending_event[SLOT_BITS-1:0];
  assign shown_event  = slot_event[pending_slot];
  assign hit = pending && pending_age >= 3'd2 && shown_busy && shown_free && shown_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_event <= '0;
      pending_bx    <= '0;
      pending_age   <= '0;
      shown_number  <= '0;
      shown_match   <= 1'b0;
      shown_busy    <= 1'b0;
      shown_free    <= 1'b0;
    end else begin
      shown_number <= shown_event[EVENT_BITS-1:SLOT_BITS];
      shown_match  <= shown_number == pending_event[EVENT_BITS-1:SLOT_BITS];
      shown_busy   <= slot_busy[pending_slot];
      shown_free   <= !reserved[pending_slot] && !(release_valid && release_index == pending_slot);
      if (resync_clear) begin
        pending <= 1'b0;
      end else if (ev_accept) begin
        pending       <= 1'b1;
        pending_event <= ev_number;
        pending_bx    <= ev_bx;
        pending_age   <= '0;
      end else if (pending) begin
        if (hit || pending_age == 3'(WATCH_CYCLES - 1)) pending <= 1'b0;
        pending_age <= pending_age + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================
  logic [SLOTS-1:0]       expired;
  logic [15:0]            now_us;
  logic [SLOT_BITS-1:0]   walk;
  logic [15:0]            stamp_mem [SLOTS];
  logic [11:0]            bx_mem [SLOTS];
  logic [EVENT_BITS-1:0]  event_mem [SLOTS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) now_us <= '0;
    else if (us_tick) now_us <= now_us + 16'd1;
  end

  // The timeout check of the walked slot takes three stages, and a new
  // reservation of that slot on the way cancels it.
  logic [SLOT_BITS-1:0] stamp_slot, age_slot;
  logic [15:0]          stamp_value;
  logic                 stamp_live, age_live, age_late;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stamp_slot  <= '0;
      stamp_value <= '0;
      stamp_live  <= 1'b0;
      age_slot    <= '0;
      age_live    <= 1'b0;
      age_late    <= 1'b0;
    end else begin
      stamp_slot  <= walk;
      stamp_value <= stamp_mem[walk];
      stamp_live  <= reserved[walk] && !(hit && pending_slot == walk) && !resync_clear;
      age_slot    <= stamp_slot;
      age_live    <= stamp_live && !(hit && pending_slot == stamp_slot) && !resync_clear;
      age_late    <= now_us - stamp_value >= frame_timeout;
    end
  end

  // The time stamp, BX and event number of a slot are written at its
  // reservation and read only while it is reserved, so they live in
  // distributed RAM without a reset. The core keeps the number of a busy
  // slot, and a hit needs that number, so the copy equals the core's.
  always_ff @(posedge clk) begin
    if (hit && !resync_clear) begin
      stamp_mem[pending_slot] <= now_us;
      bx_mem[pending_slot]    <= pending_bx;
      event_mem[pending_slot] <= pending_event;
    end
  end

  assign read_event = event_mem[read_slot];
  assign read_bx    = bx_mem[read_slot];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reserved        <= '0;
      new_reservation <= '0;
      expired         <= '0;
      map_made        <= '0;
      walk            <= '0;
    end else if (resync_clear) begin
      reserved        <= '0;
      new_reservation <= '0;
      expired         <= '0;
      map_made        <= '0;
    end else begin
      new_reservation <= '0;
      walk            <= walk + 1'b1;

      if (age_live && age_late) expired[age_slot] <= 1'b1;

      if (map_valid) map_made[map_slot] <= 1'b1;

      if (release_valid) begin
        reserved[release_index] <= 1'b0;
        map_made[release_index] <= 1'b0;
      end

      if (hit) begin
        reserved[pending_slot]        <= 1'b1;
        new_reservation[pending_slot] <= 1'b1;
        expired[pending_slot]         <= 1'b0;
        map_made[pending_slot]        <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Event probe
  // ==========================================================================
  assign walk_event = event_mem[walk];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      probe_slot    <= '0;
      probe_valid   <= 1'b0;
      probe_event   <= '0;
      probe_expired <= 1'b0;
    end else begin
      probe_slot    <= walk;
      probe_valid   <= reserved[walk] && !resync_clear;
      probe_event   <= walk_event[15:4];
      probe_expired <= expired[walk];
    end
  end

endmodule
