// ============================================================================
// core_counters.sv : 32-bit event counters in block RAM
// ============================================================================

module core_counters
  import srp_pkg::*;
#(
  parameter int COUNTERS   = 151,
  parameter int PULSES     = 103,
  parameter int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [PULSES-1:0]             count_pulse,
  input  logic [UNITS-1:0][7:0]         code_count,
  input  logic [UNITS-1:0][7:0]         disparity_count,
  input  logic [GROUPS-1:0]             group_in_reset,
  input  logic                          clear,
  input  logic                          read_req,
  input  logic [INDEX_BITS-1:0]         read_index,
  output logic                          read_ack,
  output logic [31:0]                   read_data
);

  // ==========================================================================
  // Counter map
  // ==========================================================================
  //   0..92     pulses 0 to 92
  //   93..116   code errors of frame lanes 0 to 23, Gray count differences
  //   117..121  code errors of the 240 Mb/s lanes, pulses 93 to 97
  //   122..145  disparity errors of frame lanes 0 to 23
  //   146..150  disparity errors of the 240 Mb/s lanes, pulses 98 to 102
  localparam int CODE_BASE      = 93;
  localparam int DISPARITY_BASE = 122;

  function automatic bit is_frame_lane(input int i);
    return (i >= CODE_BASE && i < CODE_BASE + UNITS) ||
           (i >= DISPARITY_BASE && i < DISPARITY_BASE + UNITS);
  endfunction

  function automatic int pulse_of(input int i);
    if (i < CODE_BASE)      return i;
    if (i < DISPARITY_BASE) return i - UNITS;
    return i - 2 * UNITS;
  endfunction

  // Pulses collect in small pending counts, and a scan that never stops adds
  // one pending count per cycle into the RAM, so each pending count must hold
  // what its counter gains in COUNTERS (151) cycles:
  //   0..7      core control, one per BX at most          51    6 bits
  //   8..39     exchange and readout, one per cycle       151   8 bits
  //   40..44    exchange monitor, see below               19    5 bits
  //   45..68    good frames, one per 8.6 us frame         1     1 bit
  //   69..92    bad frames, one per 16 cycles at most     10    4 bits
  //   240 Mb/s  character errors, one per 5 cycles        31    5 bits
  // Counts 42 to 44 are messages of the four neighbor lanes of at least 70
  // cycles, three a lane in a scan. The configuration error (41) rises at
  // most once per setting of run enable, two writes of at least 4 cycles.
  // A frame lane adds the change of its Gray count since the last visit, at
  // most 77 errors of one kind, in 8 bits.
  // A register read waits for the scan to pass its counter and returns the
  // sum being written, at most COUNTERS + 5 cycles later.
  localparam int PENDING_BITS = 8;

  function automatic int pending_bits(input int i);
    if (i < 8)  return 6;
    if (i < 40) return 8;
    if (i < 45) return 5;
    if (i < 69) return 1;
    if (i < 93) return 4;
    return 5;
  endfunction

  // ==========================================================================
  // Scan
  // ==========================================================================
  // A one-hot token walks with the scan index, so taking a count needs no
  // index compare. A clear sweep runs after reset, so the RAM needs no
  // initial contents.
  logic [COUNTERS-1:0]   token;
  logic [INDEX_BITS-1:0] scan_index;
  logic [INDEX_BITS:0]   clear_left;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_index <= '0;
      token      <= COUNTERS'(1);
      clear_left <= (INDEX_BITS+1)'(COUNTERS);
    end else begin
      scan_index <= (scan_index == INDEX_BITS'(COUNTERS-1)) ? '0 : scan_index + 1'b1;
      token      <= {token[COUNTERS-2:0], token[COUNTERS-1]};
      if (clear && clear_left == '0) clear_left <= (INDEX_BITS+1)'(COUNTERS);
      else if (clear_left != '0)     clear_left <= clear_left - 1'b1;
    end
  end

  // ==========================================================================
  // Frame lane differences
  // ==========================================================================
  // One subtractor serves the 48 frame lane counters. In the cycle before a
  // counter's visit its lane's count is taken, the value taken at the last
  // visit is read from a distributed RAM, and the difference is registered
  // for the visit. A lane whose group is in reset is marked stale, and a
  // stale lane's last value counts as 0, because its count restarts from 0
  // with the group and the reset can end between two visits.
  localparam int FRAME_SLOTS = 2 * UNITS;

  function automatic logic [6:0] slot_of(input int i);
    if (i >= CODE_BASE && i < CODE_BASE + UNITS)
      return {1'b1, 6'(i - CODE_BASE)};
    if (i >= DISPARITY_BASE && i < DISPARITY_BASE + UNITS)
      return {1'b1, 6'(UNITS + i - DISPARITY_BASE)};
    return '0;
  endfunction

  logic [FRAME_SLOTS-1:0][7:0] slot_count;
  logic [FRAME_SLOTS-1:0]      slot_group_reset;

  for (genvar l = 0; l < UNITS; l++) begin : g_slot
    assign slot_count[l]                 = code_count[l];
    assign slot_count[UNITS + l]         = disparity_count[l];
    assign slot_group_reset[l]           = group_in_reset[l / GROUP_LANES];
    assign slot_group_reset[UNITS + l]   = group_in_reset[l / GROUP_LANES];
  end

  // The slot of the counter after the next one, registered, so that the
  // count multiplexer starts from a flip-flop.
  logic [INDEX_BITS-1:0] ahead_index;
  logic [6:0]            ahead_slot, next_slot;

  assign ahead_index = (scan_index >= INDEX_BITS'(COUNTERS - 2))
                       ? INDEX_BITS'(32'(scan_index) + 2 - COUNTERS)
                       : scan_index + INDEX_BITS'(2);

  always_comb begin
    ahead_slot = '0;
    for (int i = 0; i < COUNTERS; i++)
      if (ahead_index == INDEX_BITS'(i)) ahead_slot = slot_of(i);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) next_slot <= '0;
    else     next_slot <= ahead_slot;
  end

  logic [7:0]             taken_memory [FRAME_SLOTS];
  logic [7:0]             count_now, taken_last, difference;
  logic [FRAME_SLOTS-1:0] stale;
  logic [5:0]             slot;

  assign slot       = next_slot[5:0];
  assign count_now  = slot_count[slot];
  assign taken_last = stale[slot] ? 8'd0 : taken_memory[slot];

  always_ff @(posedge clk) begin
    if (next_slot[6]) taken_memory[slot] <= count_now;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stale      <= '1;
      difference <= '0;
    end else begin
      for (int l = 0; l < FRAME_SLOTS; l++)
        if (slot_group_reset[l])                 stale[l] <= 1'b1;
        else if (next_slot[6] && slot == 6'(l))  stale[l] <= 1'b0;
      difference <= slot_group_reset[slot] ? 8'd0 : count_now - taken_last;
    end
  end

  // ==========================================================================
  // Pending counts
  // ==========================================================================
  logic [COUNTERS-1:0][PENDING_BITS-1:0] pending;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_pending
    if (is_frame_lane(i)) begin : g_lane
      assign pending[i] = difference;
    end else begin : g_pulse
      localparam int BITS = pending_bits(i);
      logic [BITS-1:0] count;

      always_ff @(posedge clk or posedge rst) begin
        if (rst)
          count <= '0;
        else if (token[i])
          count <= BITS'(count_pulse[pulse_of(i)]);
        else if (BITS == 1)
          count <= count | BITS'(count_pulse[pulse_of(i)]);
        else
          count <= count + BITS'(count_pulse[pulse_of(i)]);
      end

      assign pending[i] = PENDING_BITS'(count);
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================
  // Take, read, RAM output register, add, write: five stages, so the RAM
  // and the 32-bit add sit in separate cycles. The pending counts are taken
  // by the low four index bits into one register per block of 16 counters,
  // and the block is chosen in the read stage, so no cycle holds the whole
  // 151-way multiplexer. A counter is written five cycles after it is taken
  // and taken again a scan later, so the scan never reads a counter whose
  // update is still in flight.
  typedef struct packed {
    logic [INDEX_BITS-1:0]   index;
    logic [PENDING_BITS-1:0] amount;
    logic                    clear;
  } stage_t;

  localparam int BLOCKS = (COUNTERS + 15) / 16;

  logic [16*BLOCKS-1:0][PENDING_BITS-1:0] pending_all;
  logic [BLOCKS-1:0][PENDING_BITS-1:0]    block_pending;
  logic [INDEX_BITS-1:0]                  block_index;
  logic                                   block_clear;

  assign pending_all = (16*BLOCKS*PENDING_BITS)'(pending);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_pending <= '0;
      block_index   <= '0;
      block_clear   <= 1'b0;
    end else begin
      for (int b = 0; b < BLOCKS; b++)
        block_pending[b] <= pending_all[16*b + 32'(scan_index[3:0])];
      block_index   <= scan_index;
      block_clear   <= clear_left != '0;
    end
  end

  logic [31:0]           memory_qq, sum;
  stage_t                stage_read_out, stage_add;
  logic [31:0]           write_value;
  logic [INDEX_BITS-1:0] write_index;

  block_ram_1k #(.WIDTH(32)) u_memory (
    .clk     (clk),
    .wr_en   (1'b1),
    .wr_addr (10'(write_index)),
    .wr_data (write_value),
    .rd_addr (10'(block_index)),
    .rd_data (memory_qq)
  );

  assign sum = (stage_add.clear ? 32'd0 : memory_qq) + 32'(stage_add.amount);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_read_out <= '0;
      stage_add      <= '0;
      write_value    <= '0;
      write_index    <= '0;
    end else begin
      stage_read_out <= {block_index, block_pending[block_index[INDEX_BITS-1:4]], block_clear};
      stage_add      <= stage_read_out;
      write_value    <= sum;
      write_index    <= stage_add.index;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  logic                  read_pending;
  logic [INDEX_BITS-1:0] read_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_hold    <= '0;
      read_ack     <= 1'b0;
      read_data    <= '0;
    end else begin
      read_ack <= 1'b0;
      if (read_req) begin
        read_pending <= 1'b1;
        read_hold    <= read_index;
      end else if (read_pending && stage_add.index == read_hold) begin
        read_pending <= 1'b0;
        read_ack     <= 1'b1;
        read_data    <= sum;
      end
    end
  end

endmodule
