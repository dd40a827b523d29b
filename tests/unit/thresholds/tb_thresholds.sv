// ============================================================================
// tb_thresholds.sv : threshold table, write bus and clearing sweep
// ============================================================================

`timescale 1ns/1ps

module tb_thresholds;
  import srp_pkg::*;

  // ==========================================================================
  // Published timing, in core cycles after the EXECUTE cycle E
  // ==========================================================================
  // The bus and slice figures are those of the write bus timing table.
  // MASTER_READ is the read latency stated for threshold_master, two edges
  // through block_ram_1k with its output register. The master copy is
  // written from stage 0, so an address presented in E+2 reads the new word.
  localparam int BUS_STAGE    = 1;
  localparam int SLICE_WRITE  = 3;
  localparam int SLICE_READ   = 4;
  localparam int MASTER_READ  = 2;

  localparam int TABLE_UNITS  = 24;
  localparam int CRYSTALS     = 25;
  localparam int SWEEP        = 768;
  localparam int INDICES      = 1024;
  localparam int GUARD        = 4;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                         rst = 1'b0;
  logic                         write = 1'b0;
  logic [9:0]                   write_index = '0;
  logic [31:0]                  write_data = '0;
  logic [9:0]                   read_index = '0;
  logic [31:0]                  read_data;
  table_write_t                 bus;
  logic                         clearing;
  logic [4:0]                   crystal[TABLE_UNITS];
  wire  [31:0]                  slice_value[TABLE_UNITS];

  threshold_master u_master (
    .clk         (clk),
    .rst         (rst),
    .write       (write),
    .write_index (write_index),
    .write_data  (write_data),
    .read_index  (read_index),
    .read_data   (read_data),
    .bus         (bus),
    .clearing    (clearing)
  );

  // side stages as in readout_crossbar, 0 for units 0 to 11 and 1 for 12 to 23
  table_write_t side[2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side[0] <= '0;
      side[1] <= '0;
    end else begin
      side[0] <= bus;
      side[1] <= bus;
    end
  end

  for (genvar u = 0; u < TABLE_UNITS; u++) begin : g_slice
    wire [31:0] value;

    threshold_table #(.UNIT(u)) u_table (
      .clk     (clk),
      .rst     (rst),
      .write   (side[u / (TABLE_UNITS / 2)]),
      .crystal (crystal[u]),
      .value   (value)
    );

    assign slice_value[u] = value;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Every write of the testbench is followed through the bus stage, the
  // master copy and the slice stage. Entries outside the 600 (gap crystals
  // and units 24 to 31) are never read through the register port, so a
  // write to one of them makes that entry unknown until the next sweep and
  // only has to leave the 600 alone.
  int          errors = 0;
  int unsigned cycle = 0;

  logic [31:0] master_ref  [INDICES];
  logic        master_known[INDICES];
  int          master_write[INDICES];
  logic [31:0] slice_ref   [TABLE_UNITS][32];
  logic        slice_known [TABLE_UNITS][32];
  int          slice_checks[TABLE_UNITS][32];
  int          busy_checks [TABLE_UNITS][32];
  int          master_checks[SWEEP];

  logic        pipe_valid[SLICE_WRITE+1];
  logic [9:0]  pipe_index[SLICE_WRITE+1];
  logic [31:0] pipe_data [SLICE_WRITE+1];

  logic        read_valid[MASTER_READ+1];
  logic [9:0]  read_pipe [MASTER_READ+1];
  int          read_cycle[MASTER_READ+1];

  logic [31:0] value_want [TABLE_UNITS];
  logic        value_check[TABLE_UNITS];

  // sweep record
  logic        after_reset = 1'b0;
  logic        swept = 1'b0;
  int          release_cycle, sweep_first, sweep_last, sweep_count, fall_cycle;
  logic        sweep_seen[SWEEP];
  logic [4:0]  sweep_crystal[TABLE_UNITS];
  int          sweeps_done = 0;
  int          clear_latency = -1, sweep_start = -1, sweep_margin = -1;

  function automatic logic real_entry(input logic [9:0] index);
    return index[9:5] < TABLE_UNITS && index[4:0] < CRYSTALS;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL tb_thresholds: cycle %0d: %s", cycle, what);
    if (errors == 20) begin
      $display("FAIL tb_thresholds: stopped after 20 errors");
      $finish;
    end
  endtask

  task automatic forget_pipelines();
    for (int a = 0; a <= SLICE_WRITE; a++) pipe_valid[a] = 1'b0;
    for (int a = 0; a <= MASTER_READ; a++) read_valid[a] = 1'b0;
    for (int u = 0; u < TABLE_UNITS; u++) value_check[u] = 1'b0;
  endtask

  initial begin
    for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = '0;
    forget_pipelines();
    for (int i = 0; i < INDICES; i++) begin
      master_known[i] = 1'b0;
      master_write[i] = -100;
    end
    for (int u = 0; u < TABLE_UNITS; u++)
      for (int c = 0; c < 32; c++) begin
        slice_known[u][c]  = 1'b0;
        slice_checks[u][c] = 0;
        busy_checks[u][c]  = 0;
      end
    for (int i = 0; i < SWEEP; i++) master_checks[i] = 0;
  end

  // ==========================================================================
  // Monitor, at the edge that ends each cycle
  // ==========================================================================
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      forget_pipelines();
      after_reset = 1'b1;
      swept       = 1'b0;
      sweep_count = 0;
      sweep_first = -1;
      sweep_last  = -1;
      for (int i = 0; i < SWEEP; i++) sweep_seen[i] = 1'b0;
      for (int u = 0; u < TABLE_UNITS; u++) sweep_crystal[u] = '0;
      if (clk) begin
        if (clearing !== 1'b1) fail("clearing low during core reset");
        release_cycle = cycle + 1;
        cycle++;
      end
    end else begin
      monitor_cycle();
      cycle++;
    end
  end

  task automatic monitor_cycle();
    logic [9:0] index;
    logic       busy;

    // ------------------------------------------------------------------------
    // Clearing sweep
    // ------------------------------------------------------------------------
    if (after_reset && !swept) begin
      if (clearing === 1'b1) begin
        if (write) fail("testbench write during clearing");
        if (bus.valid === 1'b1) begin
          index = {bus.unit, bus.crystal};
          if (bus.data !== '0) fail($sformatf("sweep writes %h to index %0d", bus.data, index));
          if (bus.unit >= TABLE_UNITS) fail($sformatf("sweep writes unit %0d", bus.unit));
          else begin
            if (sweep_seen[index]) fail($sformatf("sweep writes index %0d twice", index));
            sweep_seen[index] = 1'b1;
            sweep_crystal[bus.unit] = bus.crystal;
          end
          if (sweep_first < 0) sweep_first = cycle;
          else if (sweep_last != cycle - 1) fail("sweep not one index a cycle");
          sweep_last = cycle;
          sweep_count++;
        end else if (bus.valid !== 1'b0) begin
          fail("bus valid unknown during clearing");
        end
      end else if (clearing === 1'b0) begin
        swept      = 1'b1;
        fall_cycle = cycle;
        end_of_sweep();
      end else begin
        fail("clearing unknown after reset");
      end
    end else if (swept && clearing !== 1'b0) begin
      fail("clearing rises without a core reset");
    end

    // ------------------------------------------------------------------------
    // Slice read port: the value of cycle t for the crystal of cycle t-1
    // ------------------------------------------------------------------------
    busy = write || pipe_valid[0] || pipe_valid[1] || pipe_valid[2];
    for (int u = 0; u < TABLE_UNITS; u++) begin
      if (value_check[u] && slice_value[u] !== value_want[u])
        fail($sformatf("unit %0d value %h, expected %h", u, slice_value[u], value_want[u]));
      value_check[u] = swept && slice_known[u][crystal[u]];
      value_want[u]  = slice_ref[u][crystal[u]];
      if (value_check[u]) slice_checks[u][crystal[u]]++;
      if (value_check[u] && busy) busy_checks[u][crystal[u]]++;
    end

    if (!swept) return;

    // ------------------------------------------------------------------------
    // Write pipeline: age a is the write issued a cycles ago
    // ------------------------------------------------------------------------
    for (int a = SLICE_WRITE; a > 0; a--) begin
      pipe_valid[a] = pipe_valid[a-1];
      pipe_index[a] = pipe_index[a-1];
      pipe_data[a]  = pipe_data[a-1];
    end
    pipe_valid[0] = write;
    pipe_index[0] = write_index;
    pipe_data[0]  = write_data;

    // stage 0 carries the write of the cycle before
    if (bus.valid !== pipe_valid[BUS_STAGE]) begin
      if (!(bus.valid === 1'b0 && pipe_valid[BUS_STAGE] && !real_entry(pipe_index[BUS_STAGE])))
        fail($sformatf("bus valid %b, expected %b", bus.valid, pipe_valid[BUS_STAGE]));
    end else if (bus.valid && ({bus.unit, bus.crystal} !== pipe_index[BUS_STAGE]
                               || bus.data !== pipe_data[BUS_STAGE])) begin
      fail($sformatf("bus carries %0d/%0d %h, expected index %0d %h", bus.unit, bus.crystal,
                     bus.data, pipe_index[BUS_STAGE], pipe_data[BUS_STAGE]));
    end

    // master copy, checked only away from writes to the same index
    if (write) begin
      master_ref[write_index]   = write_data;
      master_known[write_index] = real_entry(write_index);
      master_write[write_index] = cycle;
    end

    for (int a = MASTER_READ; a > 0; a--) begin
      read_valid[a] = read_valid[a-1];
      read_pipe[a]  = read_pipe[a-1];
      read_cycle[a] = read_cycle[a-1];
    end
    read_valid[0] = 1'b1;
    read_pipe[0]  = read_index;
    read_cycle[0] = cycle;

    if (read_valid[MASTER_READ]) begin
      index = read_pipe[MASTER_READ];
      if (index < SWEEP && master_known[index]
          && master_write[index] < read_cycle[MASTER_READ] - GUARD) begin
        master_checks[index]++;
        if (read_data !== master_ref[index])
          fail($sformatf("master index %0d read %h, expected %h", index, read_data,
                         master_ref[index]));
      end
    end

    // the slice table takes the write at the end of its slice stage
    if (pipe_valid[SLICE_WRITE]) begin
      index = pipe_index[SLICE_WRITE];
      if (index[9:5] < TABLE_UNITS) begin
        slice_ref[index[9:5]][index[4:0]]   = pipe_data[SLICE_WRITE];
        slice_known[index[9:5]][index[4:0]] = real_entry(index);
      end
    end
  endtask

  task automatic end_of_sweep();
    int missing = 0;

    for (int i = 0; i < SWEEP; i++) if (!sweep_seen[i]) missing++;
    if (sweep_count != SWEEP || missing != 0)
      fail($sformatf("sweep wrote %0d indices, %0d of the 768 missing", sweep_count, missing));
    if (sweep_last < 0 || fall_cycle < sweep_last + SLICE_READ - BUS_STAGE)
      fail($sformatf("clearing falls in cycle %0d, last sweep write on the bus in %0d",
                     fall_cycle, sweep_last));

    clear_latency = fall_cycle - release_cycle;
    sweep_start   = sweep_first - release_cycle;
    sweep_margin  = fall_cycle - sweep_last;
    sweeps_done++;
    $display("sweep %0d: first bus write %0d cycles after release, clearing low %0d cycles after release, %0d after the last bus write",
             sweeps_done, sweep_start, clear_latency, sweep_margin);

    // every entry reads 0 from the first cycle with clearing low
    for (int i = 0; i < INDICES; i++) begin
      master_ref[i]   = '0;
      master_known[i] = i < SWEEP;
      master_write[i] = -100;
    end
    for (int u = 0; u < TABLE_UNITS; u++)
      for (int c = 0; c < 32; c++) begin
        slice_ref[u][c]   = '0;
        slice_known[u][c] = 1'b1;
      end
  endtask

  // ==========================================================================
  // Stimulus, driven at the falling edge for the cycle under way
  // ==========================================================================
  function automatic logic [31:0] random_data();
    case ($urandom_range(0, 9))
      0:       return 32'h7FFF_FFFF;
      1:       return 32'h8000_0000;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'h0000_0001;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [9:0] random_index(input logic outside);
    logic [4:0] unit, cr;
    if (outside && $urandom_range(0, 1)) begin
      unit = 5'($urandom_range(TABLE_UNITS, 31));
      cr   = 5'($urandom_range(0, 31));
    end else if (outside) begin
      unit = 5'($urandom_range(0, TABLE_UNITS - 1));
      cr   = 5'($urandom_range(CRYSTALS, 31));
    end else begin
      unit = 5'($urandom_range(0, TABLE_UNITS - 1));
      cr   = 5'($urandom_range(0, CRYSTALS - 1));
    end
    return {unit, cr};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      write = 1'b0;
    end
  endtask

  task automatic core_reset(input int cycles);
    rst = 1'b1;
    write = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // One access in the first cycle with clearing low: each slice reads the
  // crystal its unit took last in the sweep, and the master copy is read
  // and written at once.
  task automatic wait_clearing();
    int waited = 0;
    @(negedge clk);
    while (clearing !== 1'b0) begin
      for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = sweep_crystal[u];
      @(negedge clk);
      if (++waited > 4 * SWEEP) begin
        fail("clearing still high");
        $finish;
      end
    end
    for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = sweep_crystal[u];
    read_index  = 10'(SWEEP - 1);
    write       = 1'b1;
    write_index = {5'd0, 5'd0};
    write_data  = random_data() | 32'h1;
    @(negedge clk);
    write = 1'b0;
    read_index = {5'd0, 5'd0};
  endtask

  // every entry through both ports: 32 cycles for the slices, 768 for the master copy
  task automatic read_everything();
    write = 1'b0;
    for (int i = 0; i < SWEEP + MASTER_READ + 1; i++) begin
      for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = 5'(i);
      read_index = 10'(i < SWEEP ? i : 0);
      @(negedge clk);
    end
  endtask

  // Random traffic: a write in `load` percent of cycles, a random crystal
  // on every slice and a random master read in every cycle. Reset may fall
  // in the middle of it.
  task automatic traffic(input int cycles, input int load, input int outside);
    for (int k = 0; k < cycles; k++) begin
      write = $urandom_range(0, 99) < load;
      if (write) begin
        write_index = random_index($urandom_range(0, 99) < outside);
        write_data  = random_data();
      end
      for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = 5'($urandom_range(0, 31));
      read_index = 10'($urandom_range(0, SWEEP - 1));
      @(negedge clk);
    end
    write = 1'b0;
  endtask

  task automatic burst_then_reset(input int cycles);
    for (int k = 0; k <= cycles; k++) begin
      write       = 1'b1;
      write_index = random_index($urandom_range(0, 9) == 0);
      write_data  = random_data();
      for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = 5'($urandom_range(0, 31));
      read_index = 10'($urandom_range(0, SWEEP - 1));
      if (k == cycles) #2 rst = 1'b1;
      @(negedge clk);
    end
    write = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
  endtask

  // fill all 768 indices with nonzero values, one a cycle
  task automatic fill_junk();
    for (int i = 0; i < SWEEP; i++) begin
      write       = 1'b1;
      write_index = 10'(i);
      write_data  = $urandom() | 32'h0000_0100;
      for (int u = 0; u < TABLE_UNITS; u++) crystal[u] = 5'($urandom_range(0, 31));
      read_index = 10'($urandom_range(0, SWEEP - 1));
      @(negedge clk);
    end
    write = 1'b0;
  endtask

  // ==========================================================================
  // Latency measurement
  // ==========================================================================
  // Before and after one write to unit u, crystal c, the slice and the
  // master copy are read at that entry in every cycle. The first read that
  // returns the new value gives the cycle, counted from E, from which each
  // copy is readable.
  int slice_from = -1, master_from = -1, master_latency = -1;

  task automatic measure(input int u, input int c);
    logic [31:0] old_value, new_value;
    int          slice_first, master_first;
    logic [31:0] slice_seen [0:16];
    logic [31:0] master_seen[0:16];

    old_value = slice_ref[u][c];
    new_value  = ~old_value ^ 32'h5A5A_0000;
    for (int u2 = 0; u2 < TABLE_UNITS; u2++) crystal[u2] = 5'(c);
    read_index = 10'(u * 32 + c);
    write = 1'b0;

    // issue cycles E-4 to E+12, values collected one and MASTER_READ cycles later
    for (int k = -4; k <= 12 + MASTER_READ; k++) begin
      if (k == 0) begin
        write       = 1'b1;
        write_index = 10'(u * 32 + c);
        write_data  = new_value;
      end else begin
        write = 1'b0;
      end
      if (k - 1 >= -4 && k - 1 <= 12) slice_seen[k+3] = slice_value[u];
      if (k - MASTER_READ >= -4 && k - MASTER_READ <= 12) master_seen[k-MASTER_READ+4] = read_data;
      @(negedge clk);
    end

    slice_first = 99;
    master_first = 99;
    for (int k = 12; k >= -4; k--) begin
      if (slice_seen[k+4] === new_value) slice_first = k;
      if (master_seen[k+4] === new_value) master_first = k;
    end
    for (int k = -4; k <= 12; k++) begin
      if (k >= slice_first && slice_seen[k+4] !== new_value) slice_first = 99;
      if (k >= master_first && master_seen[k+4] !== new_value) master_first = 99;
      if (k < slice_first && slice_seen[k+4] !== old_value) slice_first = 99;
    end
    if (slice_first != SLICE_READ)
      fail($sformatf("unit %0d crystal %0d readable from E+%0d, published E+%0d", u, c, slice_first,
                     SLICE_READ));
    if (master_first != BUS_STAGE + 1)
      fail($sformatf("master index %0d readable from E+%0d, expected E+%0d", u * 32 + c,
                     master_first, BUS_STAGE + 1));
    if (slice_from < slice_first) slice_from = slice_first;
    if (master_from < master_first) master_from = master_first;
  endtask

  // The read latency on its own: the word of one index arrives exactly
  // MASTER_READ cycles after its address, and neither cycle next to it
  // carries that word.
  task automatic measure_read(input int index);
    logic [31:0] seen[0:8];
    int          hits, at;

    write       = 1'b1;
    write_index = 10'(index);
    write_data  = 32'hC0DE_0000 | 32'(index);
    @(negedge clk);
    write = 1'b0;
    idle(GUARD + 2);
    for (int k = 0; k <= 8; k++) begin
      read_index = 10'(k == 2 ? index : (index + 32 * (k + 1)) % SWEEP);
      seen[k] = read_data;
      @(negedge clk);
    end
    hits = 0;
    at = -1;
    for (int k = 0; k <= 8; k++)
      if (seen[k] === master_ref[index]) begin
        hits++;
        at = k - 2;
      end
    if (hits != 1 || at != MASTER_READ)
      fail($sformatf("master read of index %0d arrives %0d cycles after its address (%0d matches)",
                     index, at, hits));
    if (master_latency < at) master_latency = at;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-up reset, then junk in every entry and a second reset
    #1;
    core_reset(5);
    wait_clearing();
    read_everything();
    fill_junk();
    idle(8);
    read_everything();
    core_reset(3);
    wait_clearing();
    read_everything();

    // write and read latencies, in every unit at the first, last and gap crystals
    traffic(200, 60, 0);
    idle(GUARD + 2);
    for (int u = 0; u < TABLE_UNITS; u++) begin
      measure(u, u % CRYSTALS);
      measure(u, CRYSTALS - 1 - u % CRYSTALS);
    end
    for (int i = 0; i < 16; i++) begin
      traffic(4, 100, 0);
      measure_read(32 * $urandom_range(0, TABLE_UNITS - 1) + $urandom_range(0, CRYSTALS - 1));
    end

    // random and back-to-back writes, then every entry
    traffic(2000, 50, 20);
    traffic(1000, 100, 10);
    traffic(500, 100, 0);
    idle(4);
    read_everything();

    // core reset in the middle of a back-to-back burst, and again in the sweep
    fill_junk();
    burst_then_reset(137);
    idle(300);
    core_reset(2);
    wait_clearing();
    read_everything();
    traffic(1500, 70, 20);
    idle(4);
    read_everything();

    // coverage of the checks themselves
    for (int u = 0; u < TABLE_UNITS; u++)
      for (int c = 0; c < 32; c++)
        if (slice_checks[u][c] < 4 || (c < CRYSTALS && busy_checks[u][c] < 4))
          fail($sformatf("unit %0d crystal %0d checked %0d times, %0d with writes in flight", u, c,
                         slice_checks[u][c], busy_checks[u][c]));
    for (int i = 0; i < SWEEP; i++)
      if (i[4:0] < CRYSTALS && master_checks[i] < 3)
        fail($sformatf("master index %0d checked %0d times", i, master_checks[i]));
    if (sweeps_done != 3) fail($sformatf("%0d sweeps seen, 3 expected", sweeps_done));

    $display("figures: bus in E+%0d, slice readable from E+%0d, master copy readable from E+%0d, master read latency %0d, clearing low %0d cycles after reset release",
             BUS_STAGE, slice_from, master_from, master_latency, clear_latency);
    if (errors == 0) $display("PASS tb_thresholds (%0d cycles)", cycle);
    else $display("FAIL tb_thresholds: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_thresholds: time-out");
    $finish;
  end

endmodule
