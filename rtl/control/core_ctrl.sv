// ============================================================================
// core_ctrl.sv : strobes, event slots, throttle and core registers
// ============================================================================

module core_ctrl
  import srp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        bx_ref,

  // trigger strobes from their input registers, and throttle lines
  input  logic        accept,
  input  logic        bc0,
  input  logic        resync,
  output logic        throttle_warning,
  output logic        throttle_busy,
  output logic        throttle_oos,
  output logic        throttle_error,

  // register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [7:0]  reg_status,
  output logic [31:0] reg_rdata,

  output core_config_t cfg,
  output logic        us_tick,
  output table_write_t threshold_write,
  output logic        clearing,

  // events and slots
  output logic        ev_accept,
  output logic [EVENT_BITS-1:0] ev_number,
  output logic [11:0] ev_bx,
  output logic        resync_clear,
  output logic        running,
  output logic [SLOTS-1:0] slot_busy,
  output logic [SLOTS-1:0][EVENT_BITS-1:0] slot_event,
  input  logic        ev_release,
  input  logic [SLOT_BITS-1:0] release_slot,

  // lane and link status, counter pulses
  input  logic [UNITS-1:0] frame_locked,
  input  logic [UNITS-1:0] frame_silent,
  input  logic [GROUPS-1:0] group_running,
  input  logic        flag_locked,
  input  logic [3:0]  neighbor_locked,
  input  logic [UNITS-1:0] lane_frame_pulse,
  input  logic [UNITS-1:0] lane_error_pulse,
  input  logic [20:0] exchange_count,
  input  logic [15:0] readout_count,
  output logic [3:0]  group_reset_request,

  // configuration agreement and strobe offset monitor
  input  logic [31:0] config_status,
  input  logic [3:0][15:0] offset_least,
  input  logic [3:0][15:0] offset_greatest,
  input  logic [3:0]  offset_late,
  input  logic        config_error,
  output logic        monitor_clear,

  // link commissioning: lane groups
  input  logic [GROUPS-1:0]                group_in_reset,
  output logic [GROUPS-1:0]                group_scan_request,
  output logic [2:0]                       scan_lane_in_group,
  output logic [4:0]                       scan_k,
  input  logic [GROUPS-1:0]                group_scan_result_valid,
  input  logic [GROUPS-1:0][6:0]           group_scan_result_tap,
  input  logic [GROUPS-1:0][15:0]          group_scan_result_count,
  input  logic [UNITS-1:0]                 frame_record_valid,
  input  train_record_t [UNITS-1:0]        frame_record,
  input  logic [UNITS-1:0][7:0]            frame_code_count,
  input  logic [UNITS-1:0][7:0]            frame_disparity_count,

  // link commissioning: 240 Mb/s lanes and test messages
  output logic [LINK_LANES-1:0]            link_scan_request,
  input  logic [LINK_LANES-1:0]            link_scan_result_valid,
  input  logic [LINK_LANES-1:0][6:0]       link_scan_result_tap,
  input  logic [LINK_LANES-1:0][15:0]      link_scan_result_count,
  input  logic [LINK_LANES-1:0]            link_record_valid,
  input  train_record_t [LINK_LANES-1:0]   link_record,
  input  logic [LINK_LANES-1:0]            link_code_error,
  input  logic [LINK_LANES-1:0]            link_disparity_error,
  output logic                             test_mode,
  output logic                             test_latch,
  output logic                             counter_clear,
  input  logic [3:0][2:0][47:0]            test_counts
);

  // ==========================================================================
  // Microsecond tick
  // ==========================================================================
  logic [6:0] tick_count;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      tick_count <= '0;
      us_tick    <= 1'b0;
    end else begin
      us_tick    <= tick_count == 7'd119;
      tick_count <= (tick_count == 7'd119) ? 7'd0 : tick_count + 1'b1;
    end
  end

  // ==========================================================================
  // BX phase from bx_ref
  // ==========================================================================
  // bx_ref toggles once per BX on the 40 MHz output of the core PLL, which
  // is phase-locked to clk_core, so its edge always lands in the same core
  // cycle. Phase 0 is the core cycle that starts on the 40 MHz edge. The
  // toggle is captured at the start of phase 1 and seen as an edge in
  // phase 2, two stages later.
  logic [2:0] bx_ref_sample;
  logic       bx_edge, phase_known;
  logic [1:0] phase;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      bx_ref_sample <= '0;
      phase_known   <= 1'b0;
      phase         <= '0;
    end else begin
      bx_ref_sample <= {bx_ref_sample[1:0], bx_ref};
      if (bx_edge) begin
        phase       <= 2'd0;
        phase_known <= 1'b1;
      end else begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      end
    end
  end

  // the reset value in the sample stages is not an edge
  logic [2:0] bx_ref_valid;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) bx_ref_valid <= '0;
    else          bx_ref_valid <= {bx_ref_valid[1:0], 1'b1};
  end

  assign bx_edge = bx_ref_valid[2] && (bx_ref_sample[2] ^ bx_ref_sample[1]);

  // ==========================================================================
  // Strobe capture
  // ==========================================================================
  // The strobes are synchronous to the machine clock and are timed by the
  // I/O budget, so they get no synchronizer. The input register of each
  // strobe's I/O cell takes them on the core edge that starts cycle
  // BX_PHASE, and this fabric stage one cycle later, so they are sampled
  // in cycle BX_PHASE + 1. The fabric stage carries the reset, because the
  // input registers have none.
  logic accept_pin, bc0_pin, resync_pin;
  logic sample, accept_seen, bc0_seen, resync_seen;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      accept_pin <= 1'b0;
      bc0_pin    <= 1'b0;
      resync_pin <= 1'b0;
    end else begin
      accept_pin <= accept;
      bc0_pin    <= bc0;
      resync_pin <= resync;
    end
  end

  // Sample strobe, registered from the next phase so that it drives the
  // event and BX logic straight from a flip-flop. At most one sample in any
  // three cycles, even while the phase realigns.
  logic [1:0] sample_phase, phase_next;
  logic       known_next, recent_sample;

  assign phase_next = bx_edge ? 2'd0 : (phase == 2'd2) ? 2'd0 : phase + 1'b1;
  assign known_next = phase_known || bx_edge;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      sample_phase  <= 2'd0;
      sample        <= 1'b0;
      recent_sample <= 1'b0;
    end else begin
      sample_phase  <= (cfg.bx_phase == 2'd2) ? 2'd0 : cfg.bx_phase + 1'b1;
      sample        <= known_next && phase_next == sample_phase && !sample && !recent_sample;
      recent_sample <= sample;
    end
  end

  assign accept_seen = sample && accept_pin;
  assign bc0_seen    = sample && bc0_pin;
  assign resync_seen = sample && resync_pin;

  // ==========================================================================
  // BX counter
  // ==========================================================================
  // The following BX number is prepared a cycle ahead, which holds because
  // samples are at least three cycles apart.
  logic [11:0] bx_count, bx_following, bx_now;

  assign bx_now = bc0_pin ? 12'd0 : bx_following;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      bx_count     <= '0;
      bx_following <= 12'd1;
    end else begin
      if (sample) bx_count <= bx_now;
      bx_following <= (bx_count == 12'(BX_PER_ORBIT - 1)) ? 12'd0 : bx_count + 1'b1;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  // Waiting after reset and whenever run enable rises, running after a
  // resync, stopped while run enable is clear. A resync while stopped is
  // ignored so the events in flight are not cut, and one in the cycle in
  // which run enable rises starts the run.
  logic waiting, run_enable_q, run_rise, counting, resync_act;

  assign run_rise   = cfg.run_enable && !run_enable_q;
  assign resync_act = resync_seen && (waiting || cfg.run_enable);
  assign counting   = !waiting && cfg.run_enable && !resync_seen;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      waiting      <= 1'b1;
      run_enable_q <= 1'b0;
    end else begin
      run_enable_q <= cfg.run_enable;
      if (resync_act)    waiting <= 1'b0;
      else if (run_rise) waiting <= 1'b1;
    end
  end

  // waiting rises a cycle after run enable, so that cycle is left out
  assign running = cfg.run_enable && run_enable_q && !waiting;

  // ==========================================================================
  // Event numbers and slots
  // ==========================================================================
  // A release takes effect before a reservation in the same cycle, so an
  // accept whose slot is released in that cycle is not an overflow. Only
  // reserved events pulse ev_accept, because the other units reset their
  // per-slot state on it.
  //
  // The state of the next slot is looked up one cycle ahead, which holds
  // because no slot is reserved or cleared in the cycle before a sample.
  logic [EVENT_BITS-1:0] next_number, last_number;
  logic [SLOT_BITS-1:0]  accept_slot;
  logic [SLOTS-1:0]      busy_after_release;
  logic                  slot_taken, slot_taken_ahead;
  logic                  reserve, overflow, overflow_held;

  assign accept_slot = next_number[SLOT_BITS-1:0];

  always_comb begin
    busy_after_release = slot_busy;
    if (ev_release) busy_after_release[release_slot] = 1'b0;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) slot_taken_ahead <= 1'b0;
    else          slot_taken_ahead <= busy_after_release[accept_slot];
  end

  assign slot_taken = slot_taken_ahead && !(ev_release && release_slot == accept_slot);
  assign reserve    = accept_seen && counting && !slot_taken;
  assign overflow   = accept_seen && counting &&  slot_taken;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      next_number   <= '0;
      last_number   <= '0;
      slot_busy     <= '0;
      ev_accept     <= 1'b0;
      ev_number     <= '0;
      ev_bx         <= '0;
      resync_clear  <= 1'b0;
      overflow_held <= 1'b0;
    end else begin
      ev_accept    <= reserve;
      resync_clear <= resync_act;

      if (resync_act) begin
        next_number   <= '0;
        last_number   <= '0;
        slot_busy     <= '0;
        overflow_held <= 1'b0;
      end else begin
        slot_busy <= busy_after_release;
        if (reserve) begin
          slot_busy[accept_slot] <= 1'b1;
          ev_number <= next_number;
          ev_bx     <= bx_now;
        end
        if (accept_seen && counting) begin
          next_number <= next_number + 1'b1;
          last_number <= next_number;
        end
        if (overflow) overflow_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)     slot_event <= '0;
    else if (reserve) slot_event[accept_slot] <= next_number;
  end

  // Outstanding is counted beside slot_busy rather than summed from it, so
  // that warning and busy follow a reservation within three cycles of the
  // strobe's capture edge. A reservation always sets a free bit and only a
  // release of a reserved slot clears one, so the count equals the number
  // of reserved slots. Both neighbours of the count are formed ahead, so a
  // reservation only selects one.
  logic [4:0] outstanding, count_up, count_down;
  logic       release_taken;

  assign release_taken = ev_release && slot_busy[release_slot];
  assign count_up      = outstanding + 1'b1;
  assign count_down    = outstanding - 1'b1;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)                         outstanding <= '0;
    else if (resync_act)                  outstanding <= '0;
    else if (reserve && !release_taken)   outstanding <= count_up;
    else if (!reserve && release_taken)   outstanding <= count_down;
  end

  // ==========================================================================
  // Throttle
  // ==========================================================================
  // Error rule: during a run (run enable set and not waiting for resync) any
  // frame lane unlocked or silent, the flag lane unlocked, a lane group clock
  // stopped, or a neighbor link unlocked that carries a part not set in
  // NEIGHBOR_ABSENT. The north and south links also carry the relayed
  // corners. The exchange's configuration error adds to it, already gated
  // by run enable, so it also holds while waiting for resync. Warning adds
  // any lane whose last offset block was late.
  logic        events_outstanding;
  logic [3:0]  links_needed;
  logic        warning_now, busy_now, error_now;
  logic [UNITS-1:0] frame_locked_q, frame_silent_q;
  logic        flag_locked_q;
  logic [3:0]  neighbor_locked_q;
  logic [GROUPS-1:0] group_running_q, group_in_reset_q;
  logic [3:0]  offset_late_q;
  logic        config_error_q;

  // A slot is reserved only while run enable is set, and a configuration
  // write needs it clear, which takes a RUN_CONTROL write at least three
  // cycles before. One register stage on this flag therefore never lets a
  // write meet a reserved slot.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) events_outstanding <= 1'b0;
    else          events_outstanding <= |slot_busy;
  end

  assign links_needed[LINK_N] = ~&{cfg.neighbor_absent[PART_N], cfg.neighbor_absent[PART_NE],
                                   cfg.neighbor_absent[PART_NW]};
  assign links_needed[LINK_E] = ~cfg.neighbor_absent[PART_E];
  assign links_needed[LINK_S] = ~&{cfg.neighbor_absent[PART_S], cfg.neighbor_absent[PART_SE],
                                   cfg.neighbor_absent[PART_SW]};
  assign links_needed[LINK_W] = ~cfg.neighbor_absent[PART_W];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      frame_locked_q    <= '0;
      frame_silent_q    <= '0;
      flag_locked_q     <= 1'b0;
      neighbor_locked_q <= '0;
      group_running_q   <= '0;
      group_in_reset_q  <= '1;
      offset_late_q     <= '0;
      config_error_q    <= 1'b0;
    end else begin
      frame_locked_q    <= frame_locked;
      frame_silent_q    <= frame_silent;
      flag_locked_q     <= flag_locked;
      neighbor_locked_q <= neighbor_locked;
      group_running_q   <= group_running;
      group_in_reset_q  <= group_in_reset;
      offset_late_q     <= offset_late;
      config_error_q    <= config_error;
    end
  end

  assign warning_now = outstanding >= cfg.warning_level || |offset_late_q;
  assign busy_now    = waiting || !cfg.run_enable || outstanding >= cfg.busy_level;
  assign error_now   = (running &&
                        (!(&(frame_locked_q & ~frame_silent_q)) || !flag_locked_q ||
                         !(&group_running_q) ||
                         |(links_needed & ~neighbor_locked_q))) ||
                       config_error_q;

  // The throttle registers drive pins at the bottom edge. The keep stops
  // synthesis merging one of them with an equal register of the slot logic,
  // which pulled slot paths out to the pin.
  (* keep *)
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      throttle_warning <= 1'b0;
      throttle_busy    <= 1'b1;
      throttle_oos     <= 1'b1;
      throttle_error   <= 1'b0;
    end else begin
      throttle_warning <= warning_now;
      throttle_busy    <= busy_now;
      throttle_oos     <= waiting || overflow_held;
      throttle_error   <= error_now;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  //   0  accepts counted into event numbers
  //   1  overflows
  //   2  resyncs acted on
  //   3  BC0 seen
  //   4  accepts ignored (waiting, stopped or resync BX)
  //   5  microseconds with busy asserted
  //   6  warning rising edges
  //   7  error rising edges
  //   8..23   exchange_count[15:0]
  //   24..39  readout_count
  //   40..44  exchange_count[20:16]
  //   45..68  lane_frame_pulse
  //   69..92  lane_error_pulse
  //   93..121   code errors of trained lanes 0 to 28
  //   122..150  disparity errors of trained lanes 0 to 28
  logic [7:0]  control_count;
  logic        counter_read, counter_ack;
  logic [7:0]  counter_index;
  logic [31:0] counter_data;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) control_count <= '0;
    else control_count <= {
      error_now && !throttle_error,
      warning_now && !throttle_warning,
      us_tick && throttle_busy,
      accept_seen && !counting,
      bc0_seen,
      resync_act,
      overflow,
      accept_seen && counting
    };
  end

  // The frame lane counts come from the lane groups at both sides of the
  // die. They are registered here together with group_in_reset, which
  // keeps the two aligned for the counter scan.
  logic [UNITS-1:0][7:0] code_count_q, disparity_count_q;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      code_count_q      <= '0;
      disparity_count_q <= '0;
    end else begin
      code_count_q      <= frame_code_count;
      disparity_count_q <= frame_disparity_count;
    end
  end

  core_counters u_counters (
    .clk             (clk_core),
    .rst             (rst_core),
    .count_pulse     ({link_disparity_error, link_code_error, lane_error_pulse,
                       lane_frame_pulse, exchange_count[20:16], readout_count,
                       exchange_count[15:0], control_count}),
    .code_count      (code_count_q),
    .disparity_count (disparity_count_q),
    .group_in_reset  (group_in_reset_q),
    .clear           (counter_clear),
    .read_req        (counter_read),
    .read_index      (counter_index),
    .read_ack        (counter_ack),
    .read_data       (counter_data)
  );

  // ==========================================================================
  // Link commissioning
  // ==========================================================================
  logic        scan_start, scan_abort, scan_running;
  logic [4:0]  start_lane, start_k;
  logic        test_write, test_value, latch_write;
  logic [31:0] scan_status, commission_data;
  logic [5:0]  commission_index;
  logic        commission_table, commission_counts;

  link_commission u_commission (
    .clk                     (clk_core),
    .rst                     (rst_core),
    .scan_start              (scan_start),
    .scan_abort              (scan_abort),
    .start_lane              (start_lane),
    .start_k                 (start_k),
    .test_write              (test_write),
    .test_value              (test_value),
    .latch_write             (latch_write),
    .counter_clear           (counter_clear),
    .scan_running            (scan_running),
    .scan_status             (scan_status),
    .test_mode               (test_mode),
    .test_latch              (test_latch),
    .read_index              (commission_index),
    .read_table              (commission_table),
    .read_counts             (commission_counts),
    .read_data               (commission_data),
    .group_in_reset          (group_in_reset_q),
    .group_running           (group_running_q),
    .group_scan_request      (group_scan_request),
    .scan_lane_in_group      (scan_lane_in_group),
    .scan_k                  (scan_k),
    .group_scan_result_valid (group_scan_result_valid),
    .group_scan_result_tap   (group_scan_result_tap),
    .group_scan_result_count (group_scan_result_count),
    .frame_record_valid      (frame_record_valid),
    .frame_record            (frame_record),
    .link_scan_request       (link_scan_request),
    .link_scan_result_valid  (link_scan_result_valid),
    .link_scan_result_tap    (link_scan_result_tap),
    .link_scan_result_count  (link_scan_result_count),
    .link_record_valid       (link_record_valid),
    .link_record             (link_record),
    .test_counts             (test_counts)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================
  core_regs u_regs (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_status          (reg_status),
    .reg_rdata           (reg_rdata),
    .cfg                 (cfg),
    .group_reset_request (group_reset_request),
    .counter_clear       (counter_clear),
    .monitor_clear       (monitor_clear),
    .threshold_write     (threshold_write),
    .clearing            (clearing),
    .outstanding         (outstanding),
    .events_outstanding  (events_outstanding),
    .warning             (throttle_warning),
    .busy                (throttle_busy),
    .out_of_sync         (throttle_oos),
    .error               (throttle_error),
    .waiting             (waiting),
    .last_number         (last_number),
    .frame_locked        (frame_locked_q),
    .flag_locked         (flag_locked_q),
    .neighbor_locked     (neighbor_locked_q),
    .config_status       (config_status),
    .offset_least        (offset_least),
    .offset_greatest     (offset_greatest),
    .offset_late         (offset_late),
    .scan_start          (scan_start),
    .scan_abort          (scan_abort),
    .start_lane          (start_lane),
    .start_k             (start_k),
    .test_write          (test_write),
    .test_value          (test_value),
    .latch_write         (latch_write),
    .scan_running        (scan_running),
    .scan_status         (scan_status),
    .test_mode           (test_mode),
    .group_in_reset      (group_in_reset),
    .group_running       (group_running),
    .commission_index    (commission_index),
    .commission_table    (commission_table),
    .commission_counts   (commission_counts),
    .commission_data     (commission_data),
    .counter_read        (counter_read),
    .counter_index       (counter_index),
    .counter_ack         (counter_ack),
    .counter_data        (counter_data)
  );

endmodule
