// ============================================================================
// tb_readout.sv : message-level testbench of readout_core
// ============================================================================

`timescale 1ps/1ps

module tb_readout;

  import srp_pkg::*;

  localparam int CORE_HALF = 4167;   // 120 MHz
  localparam int SYS_HALF  = 4000;   // 125 MHz
  localparam int IDLE_LIMIT = 2_000_000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0, clk_sys = 1'b0;
  logic rst_core = 1'b1, rst_sys = 1'b1;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(SYS_HALF)  clk_sys  = !clk_sys;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  core_config_t                     cfg;
  logic                             us_tick;
  table_write_t                     threshold_write;
  logic                             ev_accept, resync_clear;
  logic [EVENT_BITS-1:0]            ev_number;
  logic [11:0]                      ev_bx;
  logic [SLOTS-1:0]                 slot_busy;
  logic [SLOTS-1:0][EVENT_BITS-1:0] slot_event;
  logic                             ev_release;
  logic [SLOT_BITS-1:0]             release_slot;
  logic [UNITS-1:0]                 frm_valid, frm_ready, frame_locked, frame_silent;
  logic [UNITS-1:0][17:0]           frm_entry;
  logic                             flag_locked;
  logic [3:0]                       neighbor_locked;
  logic                             map_valid;
  logic [SLOT_BITS-1:0]             map_slot;
  map_entry_t [TOWERS-1:0]          map;
  logic [15:0]                      map_status;
  logic [SLOTS-1:0]                 prim_done, prim_missing;
  logic [SLOT_BITS-1:0]             prim_rd_slot;
  logic [4:0]                       prim_rd_tower;
  logic [15:0]                      prim_rd_data;
  logic                             daq_packet_ready, daq_read, daq_last;
  logic [15:0]                      daq_data;
  logic [15:0]                      count_pulse;

  readout_core u_dut (.*);

  // ==========================================================================
  // Microsecond tick
  // ==========================================================================
  int tick_count;

  always @(posedge clk_core) begin
    if (tick_count == 119) begin
      tick_count <= 0;
      us_tick    <= 1'b1;
    end else begin
      tick_count <= tick_count + 1;
      us_tick    <= 1'b0;
    end
  end

  // ==========================================================================
  // Lane FIFOs
  // ==========================================================================
  // Each lane FIFO is a ring written only by the player and read only at
  // the falling edge, so no queue is shared between processes.
  localparam int LANE_DEPTH = 1 << 16;

  logic [17:0] lane_ring [UNITS][LANE_DEPTH];
  int          lane_head [UNITS];
  int          lane_tail [UNITS];
  logic [UNITS-1:0] taken;

  function automatic void refresh_lanes();
    for (int u = 0; u < UNITS; u++) begin
      frm_valid[u] = lane_head[u] != lane_tail[u];
      frm_entry[u] = frm_valid[u] ? lane_ring[u][lane_head[u] % LANE_DEPTH] : 18'h0;
    end
  endfunction

  function automatic void push_entry(int unit, logic [17:0] entry);
    lane_ring[unit][lane_tail[unit] % LANE_DEPTH] = entry;
    lane_tail[unit] = lane_tail[unit] + 1;
  endfunction

  logic                 released;
  logic [SLOT_BITS-1:0] released_slot;

  always @(posedge clk_core) begin
    taken         = frm_valid & frm_ready;
    released      = ev_release;
    released_slot = release_slot;
  end

  // Pulses end, popped entries leave and released slots free at the falling
  // edge. Commands act 1 ps later, so they always see this update.
  always @(negedge clk_core) begin
    ev_accept    = 1'b0;
    resync_clear = 1'b0;
    map_valid    = 1'b0;
    for (int u = 0; u < UNITS; u++)
      if (taken[u] && lane_head[u] != lane_tail[u]) lane_head[u] = lane_head[u] + 1;
    if (released) slot_busy[released_slot] = 1'b0;
    taken    = '0;
    released = 1'b0;
    refresh_lanes();
  end

  // ==========================================================================
  // Core control and flag exchange stand-ins
  // ==========================================================================
  logic [15:0] prim_store [SLOTS][TOWERS];
  int          overflows;

  always @(posedge clk_core) prim_rd_data <= prim_store[prim_rd_slot][prim_rd_tower];

  // ==========================================================================
  // DAQ reader
  // ==========================================================================
  int          out_fd;
  logic        daq_hold = 1'b0;
  int          read_pattern = 0;
  int unsigned read_seed = 32'h1234_5678;
  logic        read_gap;
  logic [15:0] packet_words [$];

  always @(posedge clk_sys) begin
    read_seed = read_seed * 1103515245 + 12345;
    read_gap  = read_pattern != 0 && (read_seed >> 16) % 4 < 32'(read_pattern);
  end

  assign daq_read = daq_packet_ready && !daq_hold && !read_gap && !rst_sys;

  always @(posedge clk_sys) begin
    if (daq_read) begin
      packet_words.push_back(daq_data);
      if (daq_last) begin
        $fwrite(out_fd, "packet");
        foreach (packet_words[k]) $fwrite(out_fd, " %04h", packet_words[k]);
        $fwrite(out_fd, "\n");
        packet_words.delete();
      end
    end
  end

  // ==========================================================================
  // Counters and releases
  // ==========================================================================
  int  totals [16];
  longint cycle;

  longint max_cycles = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (max_cycles != 0 && cycle == max_cycles) begin
      $fwrite(out_fd, "timeout %0d\n", cycle);
      $fclose(out_fd);
      $finish;
    end
    for (int k = 0; k < 16; k++) if (count_pulse[k]) totals[k] = totals[k] + 1;
    if (ev_release)
      $fwrite(out_fd, "release %0d %0d %0d\n", release_slot, slot_event[release_slot], cycle);
  end

  // ==========================================================================
  // Silent lanes
  // ==========================================================================
  // Every edge of a slice's lane_silent is logged, and so is whether the
  // core's frame_silent output ever rose.
  logic [UNITS-1:0] slice_silent, silent_logged;
  logic [UNITS-1:0] frame_silent_seen = '0;

  for (genvar u = 0; u < UNITS; u++) begin : g_silent
    assign slice_silent[u] = u_dut.g_unit[u].u_slice.lane_silent;
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      silent_logged <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++)
        if (slice_silent[u] != silent_logged[u])
          $fwrite(out_fd, "silent %0d %0d %0d\n", u, slice_silent[u], cycle);
      silent_logged     <= slice_silent;
      frame_silent_seen <= frame_silent_seen | frame_silent;
    end
  end

  // ==========================================================================
  // Stimulus player
  // ==========================================================================
  function automatic logic idle();
    logic lanes_empty;
    lanes_empty = 1'b1;
    for (int u = 0; u < UNITS; u++) if (lane_head[u] != lane_tail[u]) lanes_empty = 1'b0;
    return slot_busy == '0 && !daq_packet_ready && packet_words.size() == 0 && lanes_empty;
  endfunction

  // A packet committed with the release reaches the system side a few
  // cycles later, so idle must hold for 64 cycles in a row.
  task automatic wait_idle();
    int waited, quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 64 && waited < IDLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
      quiet = idle() ? quiet + 1 : 0;
    end
    if (!idle()) $fwrite(out_fd, "timeout %0d\n", cycle);
  endtask

  logic [9:0][15:0]                  weights;
  logic [FRAGMENT_MAP_WORDS-1:0][15:0] map_words;
  string       stimulus, results, command;
  int          fd, delay, unit, value, slot, index, count, status;
  logic [31:0] word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("results=%s", results))   $fatal(1, "no +results");
    fd     = $fopen(stimulus, "r");
    out_fd = $fopen(results, "w");
    if (fd == 0 || out_fd == 0) $fatal(1, "cannot open files");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 0;
    if ($value$plusargs("trace=%s", command)) begin
      $dumpfile(command);
      $dumpvars(0, tb_readout);
    end

    cfg = '0;
    threshold_write = '0;
    cfg.board_id       = 8'h00;
    cfg.class_table    = DEFAULT_CLASS_TABLE;
    cfg.frame_timeout  = DEFAULT_FRAME_TIMEOUT;
    cfg.prim_timeout   = DEFAULT_PRIM_TIMEOUT;
    cfg.map_deadline   = DEFAULT_MAP_DEADLINE;
    cfg.relay_deadline = DEFAULT_RELAY_DEADLINE;
    ev_accept = 1'b0; ev_number = '0; ev_bx = '0; resync_clear = 1'b0;
    slot_busy = '0; slot_event = '0; frame_locked = '1; flag_locked = 1'b1;
    neighbor_locked = '1; map_valid = 1'b0; map_slot = '0; map = '0; map_status = '0;
    prim_done = '0; prim_missing = '0; us_tick = 1'b0; tick_count = 0; cycle = 0;
    overflows = 0; taken = '0; released = 1'b0; released_slot = '0;
    for (int s = 0; s < SLOTS; s++) for (int t = 0; t < TOWERS; t++) prim_store[s][t] = '0;
    for (int u = 0; u < UNITS; u++) begin
      lane_head[u] = 0;
      lane_tail[u] = 0;
    end
    refresh_lanes();

    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    rst_sys  = 1'b0;
    repeat (20) @(negedge clk_core);

    forever begin
      if ($fscanf(fd, "%d %s", delay, command) != 2) break;
      repeat (delay) @(negedge clk_core);
      #1;

      if (command == "weight") begin
        status = $fscanf(fd, "%d %h", index, word);
        weights        = cfg.weight;
        weights[index] = word[15:0];
        cfg.weight     = weights;
      end else if (command == "table") begin
        // one bus write a cycle, as the register unit sends them
        status = $fscanf(fd, "%d %d %h", unit, index, word);
        threshold_write.valid   = 1'b1;
        threshold_write.unit    = 5'(unit);
        threshold_write.crystal = 5'(index);
        threshold_write.data    = word;
        @(negedge clk_core);
        #1;
        threshold_write = '0;
      end else if (command == "timeout") begin
        status = $fscanf(fd, "%d", value);
        cfg.frame_timeout = 16'(value);
      end else if (command == "board") begin
        status = $fscanf(fd, "%h", word);
        cfg.board_id = word[7:0];
      end else if (command == "links") begin
        status = $fscanf(fd, "%h", word);
        flag_locked     = word[4];
        neighbor_locked = word[3:0];
      end else if (command == "resync") begin
        resync_clear = 1'b1;
        slot_busy    = '0;
        prim_done    = '0;
      end else if (command == "accept") begin
        status = $fscanf(fd, "%d %d", value, index);
        slot = value % SLOTS;
        ev_accept = 1'b1;
        ev_number = EVENT_BITS'(value);
        ev_bx     = 12'(index);
        $fwrite(out_fd, "accept %0d %0d\n", value, cycle);
        if (slot_busy[slot]) begin
          overflows++;
        end else begin
          slot_busy[slot]    = 1'b1;
          slot_event[slot]   = EVENT_BITS'(value);
          prim_done[slot]    = 1'b0;
          prim_missing[slot] = 1'b0;
        end
      end else if (command == "frame") begin
        status = $fscanf(fd, "%d %d", unit, count);
        for (int k = 0; k < count; k++) begin
          status = $fscanf(fd, "%h", word);
          push_entry(unit, {(k == 0) ? ENTRY_FIRST : (k == count - 1) ? ENTRY_LAST
                                                                      : ENTRY_BODY,
                            word[15:0]});
        end
        refresh_lanes();
      end else if (command == "entry") begin
        status = $fscanf(fd, "%d %h", unit, word);
        push_entry(unit, word[17:0]);
        refresh_lanes();
      end else if (command == "lock") begin
        status = $fscanf(fd, "%d %d", unit, value);
        frame_locked[unit] = value[0];
      end else if (command == "map") begin
        status = $fscanf(fd, "%d", slot);
        for (int k = 0; k < FRAGMENT_MAP_WORDS; k++) begin
          status = $fscanf(fd, "%h", word);
          map_words[k] = word[15:0];
        end
        map = map_words;
        status = $fscanf(fd, "%h", word);
        map_status = word[15:0];
        map_slot   = SLOT_BITS'(slot);
        map_valid  = 1'b1;
      end else if (command == "prim") begin
        status = $fscanf(fd, "%d %d", slot, value);
        for (int t = 0; t < TOWERS; t++) begin
          status = $fscanf(fd, "%h", word);
          prim_store[slot][t] = word[15:0];
        end
        prim_done[slot]    = 1'b1;
        prim_missing[slot] = value[0];
      end else if (command == "hold") begin
        status = $fscanf(fd, "%d", value);
        daq_hold = value[0];
      end else if (command == "pattern") begin
        status = $fscanf(fd, "%d", value);
        read_pattern = value;
      end else if (command == "sysreset") begin
        status = $fscanf(fd, "%d", value);
        rst_sys = 1'b1;
        repeat (value) @(posedge clk_sys);
        #1 rst_sys = 1'b0;
        $fwrite(out_fd, "sysreset %0d\n", cycle);
      end else if (command == "idle") begin
        wait_idle();
      end else begin
        $fatal(1, "unknown command %s", command);
      end
    end

    wait_idle();
    for (int k = 0; k < 16; k++) $fwrite(out_fd, "count %0d %0d\n", k, totals[k]);
    $fwrite(out_fd, "overflows %0d\n", overflows);
    $fwrite(out_fd, "frame_silent %06h\n", frame_silent_seen);
    $fwrite(out_fd, "end %0d\n", cycle);
    $fclose(out_fd);
    $finish;
  end

endmodule
